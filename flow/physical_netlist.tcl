# Netlist of the final layout with every cell

# Write fill and tap cells too, with the supply connections that are all they have
set results $::env(RESULTS)
read_db $results/10_final.odb
write_verilog -include_pwr_gnd $results/final/$::env(LEVEL)_physical.v
puts "flow: wrote the netlist of $::env(LEVEL) with every cell"
