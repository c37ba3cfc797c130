#!/usr/bin/env python3
"""Builds the work tree of a derivative, so that release 2.0's Makefile and stage scripts build it unchanged.

    variant_tree.py MAP TREE OUT

MAP lists the derivative's own files, one 'PATH FILE' pair a line: in TREE, PATH is a link to FILE. A line
'include OTHER' reads the pairs of OTHER as well. Every other file
of the project is a link to itself, and TREE/build is a link to OUT, where the derivative's stages write. Each file
is a link of its own and every folder a real one, so that a stage script finds its settings beside itself
(flow/slice/settings.tcl in TREE is the derivative's). The folders doc/ and runs/ start empty in TREE.

The tree is brought up to date in place: links are replaced one at a time and stale ones removed, so a stage that
is running in the tree keeps its files. A PATH that is not a project file, a FILE that does not exist, or a
PATH named twice fails the script.
"""
import os
import sys

SKIPPED = {".git", "build"}

# Folders of documents and records are left out of the tree, so that a picture or table that a target writes there
# stays in the tree instead of overwriting release 2.0's through a link.
OUTPUTS = {"doc", "runs"}


def project_files(root):
    for folder, folders, files in os.walk(root):
        relative = os.path.relpath(folder, root)
        if relative == ".":
            folders[:] = [name for name in folders if name not in SKIPPED | OUTPUTS]
        for name in files:
            yield os.path.normpath(os.path.join(relative, name))


def read_map(path, root, replaced=None):
    replaced = {} if replaced is None else replaced
    for number, line in enumerate(open(os.path.join(root, path)), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if line[0] == "include" and len(line) == 2:
            read_map(line[1], root, replaced)
            continue
        if len(line) != 2:
            sys.exit(f"FAIL {path}:{number}: expected 'PATH FILE'")
        target, source = line
        if target in replaced:
            sys.exit(f"FAIL {path}:{number}: {target} is named twice")
        if not os.path.isfile(os.path.join(root, source)):
            sys.exit(f"FAIL {path}:{number}: {source} does not exist")
        replaced[target] = source
    return replaced


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    map_file, tree, out = sys.argv[1:]
    root = os.getcwd()
    replaced = read_map(map_file, root)
    files = set(project_files(root))
    missing = sorted(set(replaced) - files)
    if missing:
        sys.exit(f"FAIL {map_file}: not project files: {' '.join(missing)}")
    tree = os.path.abspath(tree)
    wanted = {path: os.path.join(root, replaced.get(path, path)) for path in files}
    wanted["build"] = os.path.abspath(out)
    os.makedirs(out, exist_ok=True)
    for path, source in sorted(wanted.items()):
        link = os.path.join(tree, path)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        if os.path.islink(link) and os.readlink(link) == source:
            continue
        temporary = link + ".new"
        if os.path.lexists(temporary):
            os.remove(temporary)
        os.symlink(source, temporary)
        os.replace(temporary, link)
    # Links that the map no longer names go; files that targets wrote in the tree stay.
    for folder, folders, names in os.walk(tree):
        relative = os.path.relpath(folder, tree)
        if relative == ".":
            folders[:] = [name for name in folders if name != "build"]
        for name in names + [name for name in folders if os.path.islink(os.path.join(folder, name))]:
            path = os.path.normpath(os.path.join(relative, name))
            if os.path.islink(os.path.join(folder, name)) and path not in wanted:
                os.remove(os.path.join(folder, name))
    print(f"{tree}: {len(files)} files, {len(replaced)} of them the derivative's own")


if __name__ == "__main__":
    main()
