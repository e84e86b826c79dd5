#!/usr/bin/env python3
"""Manifest of a hand-off folder."""

import argparse
import hashlib
import os
import subprocess
import sys

NOTES = {
    "spef": "one extraction for every corner, since the kit has one set of extraction rules",
    "netlist": "without fill and tap cells",
    "netlist_supplies": "without fill and tap cells, with supply connections",
    "netlist_physical": "every cell, fill and taps included, with supply connections",
    "sdc": "committed constraints of the mode",
}

COLUMNS = ["file", "level", "view", "corner_or_mode", "bytes", "sha256", "commit", "dirty", "target", "note"]


def fail(text):
    print(f"manifest: {text}", file=sys.stderr)
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def source_state(ignored):
    commit = git("rev-parse", "HEAD").strip()
    changed = []
    for line in git("status", "--porcelain", "--untracked-files=normal").splitlines():
        path = line[3:].split(" -> ")[-1].strip('"')
        if not any(path == prefix.rstrip("/") or path.startswith(prefix.rstrip("/") + "/") for prefix in ignored):
            changed.append(path)
    return commit, changed


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder.")
    parser.add_argument("--root", required=True, help="folder that the entries' paths start from")
    parser.add_argument("--output", required=True, help="manifest file, tab-separated")
    parser.add_argument("--ignore", action="append", default=[],
                        help="source path whose changes do not count as dirty")
    parser.add_argument("entries", nargs="+",
                        help="FILE|LEVEL|VIEW|CORNER_OR_MODE|TARGET; a FILE that starts with ? may be absent")
    arguments = parser.parse_args()

    # Check the entries against the folder
    rows = []
    listed = set()
    for entry in arguments.entries:
        fields = entry.split("|")
        if len(fields) != 5:
            fail(f"entry '{entry}' does not have five fields")
        name, level, view, corner, target = fields
        optional = name.startswith("?")
        name = name.lstrip("?")
        listed.add(name)
        path = os.path.join(arguments.root, name)
        if not os.path.isfile(path):
            if not optional:
                fail(f"{path} is missing")
            print(f"manifest: {name} was not built, listed as absent")
            rows.append([name, level, view, corner, "-", "-", target, f"absent: run make {target}"])
            continue
        rows.append([name, level, view, corner, str(os.path.getsize(path)), checksum(path), target,
                     NOTES.get(view, "")])
    output_name = os.path.relpath(arguments.output, arguments.root)
    unlisted = []
    for folder, _, files in os.walk(arguments.root):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), arguments.root)
            if name not in listed and name != output_name:
                unlisted.append(name)
    if unlisted:
        fail(f"{len(unlisted)} files in {arguments.root} are not listed, first {sorted(unlisted)[0]}")

    # Record the sources' commit and whether they differ from it
    commit, changed = source_state(arguments.ignore)
    dirty = "yes" if changed else "no"
    if changed:
        print(f"manifest: the sources differ from {commit[:12]} in {len(changed)} files, first {sorted(changed)[0]}")

    temporary = arguments.output + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for name, level, view, corner, size, digest, target, note in rows:
            handle.write("\t".join([name, level, view, corner, size, digest, commit, dirty, target, note]) + "\n")
    os.replace(temporary, arguments.output)
    print(f"manifest: {len(rows)} files of commit {commit[:12]}, dirty {dirty}, in {arguments.output}")


if __name__ == "__main__":
    main()
