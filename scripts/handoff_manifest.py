#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell", required=True, help="the cell name that every file of the set carries")
    parser.add_argument("--notes", help="lines of KEY<tab>VALUE that name the release and the layout, "
                                        "with {cell} for the cell name")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    # Every file of the folder is listed, and every file named must be there.
    present = sorted(name for name in os.listdir(arguments.folder)
                     if os.path.isfile(os.path.join(arguments.folder, name))
                     and name != os.path.basename(arguments.output))
    named = sorted(os.path.basename(path) for path in arguments.files)
    missing = sorted(set(named) - set(present))
    extra = sorted(set(present) - set(named))
    if missing or extra:
        print(f"manifest: missing {missing}, not in the hand-off set {extra}")
        return 1
    misnamed = [name for name in named if not name.startswith((arguments.cell + "_", arguments.cell + "."))]
    if misnamed:
        print(f"manifest: files not named after the cell {arguments.cell}: {misnamed}")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    rows = []
    for name in present:
        path = os.path.join(arguments.folder, name)
        rows.append((name, os.path.getsize(path), sha256(path)))

    temporary = arguments.output + ".new"
    with open(temporary, "w") as handle:
        handle.write(f"commit\t{commit}\n")
        if changes:
            handle.write(f"tree\tuncommitted changes in {len(changes)} files: "
                         + ", ".join(line[3:] for line in changes) + "\n")
        else:
            handle.write("tree\tclean\n")
        handle.write(f"cell\t{arguments.cell}\n")
        if arguments.notes:
            for line in open(arguments.notes):
                if line.strip() and not line.startswith("#"):
                    line = line.replace("{cell}", arguments.cell)
                    handle.write(line if line.endswith("\n") else line + "\n")
        handle.write("\nfile\tbytes\tsha256\n")
        for name, size, digest in rows:
            handle.write(f"{name}\t{size}\t{digest}\n")
    os.replace(temporary, arguments.output)
    print(f"manifest: {len(rows)} files at {commit[:12]}" + (", tree changed" if changes else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest: {error}")
        sys.exit(1)
