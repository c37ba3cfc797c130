#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import subprocess
import sys
from collections import defaultdict


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"{moment:%Y-%m-%d %H:%M:%S} UTC"


def pairs(values, option):
    found = {}
    for value in values:
        if "=" not in value:
            raise ValueError(f"{option} {value}: expected HANDOFF_FILE=SOURCE")
        target, source = value.split("=", 1)
        found[os.path.normpath(target)] = os.path.normpath(source)
    return found


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder: every file with its sha256 and "
                                                 "source, and the commit it was built from.")
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy", action="append", default=[], help="HANDOFF_FILE=SOURCE, a copy of the source")
    parser.add_argument("--made", action="append", default=[], help="HANDOFF_FILE=SOURCE, made from the source")
    parser.add_argument("--skip", action="append", default=[],
                        help="a folder under the root that has a manifest of its own and is left out here")
    args = parser.parse_args()

    failures = []
    try:
        copies = pairs(args.copy, "--copy")
        made = pairs(args.made, "--made")
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (ValueError, RuntimeError) as error:
        print(f"FAIL {error}")
        return 1
    expected = {**copies, **made}

    # FILES
    root = os.path.normpath(args.root)
    skipped = set()
    for folder in args.skip:
        relative = os.path.relpath(os.path.normpath(folder), root)
        if relative.startswith("..") or os.sep in relative or relative == ".":
            print(f"FAIL --skip {folder} is not a folder directly under {root}")
            return 1
        skipped.add(relative)
    present = set()
    for folder, _, names in os.walk(root):
        if os.path.relpath(folder, root).split(os.sep)[0] in ("stamps", "work", *skipped):
            continue
        for name in names:
            path = os.path.join(folder, name)
            if os.path.normpath(path) != os.path.normpath(args.out):
                present.add(os.path.normpath(path))
    for path in sorted(present - set(expected)):
        failures.append(f"{path} is in the hand-off but has no source")
    for path in sorted(set(expected) - present):
        failures.append(f"{path} is missing")
    for path in sorted(set(expected.values())):
        if not os.path.isfile(path):
            failures.append(f"source {path} is missing")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    digests = {path: sha256(path) for path in sorted(expected)}
    for path, source in sorted(copies.items()):
        if sha256(source) != digests[path]:
            failures.append(f"{source} has changed since it was copied to {path}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("FAIL the layouts changed during the hand-off; run it again once they are built")
        return 1

    # MANIFEST
    lines = [
        "Plaster-RDT hand-off",
        "",
        f"commit    {commit}",
        f"tree      {'clean' if not changes else f'not clean, {len(changes)} changed or untracked (git status)'}",
    ]
    lines += [f"          {change}" for change in changes]
    lines += [
        f"written   {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M:%S} UTC",
        "",
        "The layouts are taken as their flows left them, at the times given with each source. The commit and the",
        "state of the tree are those at hand-off.",
        "",
        f"{'sha256':64}  {'bytes':>10}  file (source, its time)",
    ]
    for path in sorted(expected):
        kind = "copy of" if path in copies else "made from"
        lines.append(f"{digests[path]}  {os.path.getsize(path):>10}  {os.path.relpath(path, root)} "
                     f"({kind} {expected[path]}, {stamp(expected[path])})")

    # PARASITICS
    # Corner files of one level that are the same bytes from one source are one extraction used for every corner.
    groups = defaultdict(list)
    for path in sorted(copies):
        if path.endswith(".spef"):
            groups[(os.path.dirname(path), copies[path])].append(path)
    notes = []
    for (folder, source), paths in sorted(groups.items()):
        names = ", ".join(os.path.basename(path) for path in paths)
        if len({digests[path] for path in paths}) == 1 and len(paths) > 1:
            notes.append(f"{os.path.relpath(folder, root)}: {names} are the same file, {source}, the flow's one "
                         "extraction of the final layout with the platform's RC rules. Every corner has the same RC, "
                         "and only the cell delays differ between corners.")
        else:
            notes.append(f"{os.path.relpath(folder, root)}: {names} are copies of {source}.")
    sdcs = sorted(path for path in made if path.endswith(".sdc"))
    if sdcs:
        notes.append("The SDC files are the modes' constraints with their drivers file written in. They still source "
                     "the sign-off installation's sdc.tcl, which picks the port budgets' reference register on "
                     "the loaded layout.")
    if any(path.endswith(".lib") for path in expected):
        notes.append("Each Liberty view was written in a session with only its own corner loaded, from the functional "
                     "SDC without port drivers. The views time the functional mode only.")
    lines += ["", "Notes"] + [f"- {note}" for note in notes]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(expected)} files, commit {commit[:12]}, tree {'clean' if not changes else 'not clean'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
