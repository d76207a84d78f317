import argparse
import hashlib
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest.")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--inputs", nargs="+", required=True, help="paths the database and its views are built from")
    parser.add_argument("--committed", nargs="+", required=True, help="names of the files kept in the repository")
    parser.add_argument("--heading", help="first line, in place of the hand-off's")
    arguments = parser.parse_args()

    # The commit names the database only while its inputs are as committed.
    if not re.fullmatch(r"[0-9a-f]{40}", arguments.commit):
        sys.exit(f"no commit of the inputs: '{arguments.commit}'")
    changed = subprocess.run(["git", "status", "--porcelain", "--", *arguments.inputs],
                             capture_output=True, text=True, check=True).stdout
    if changed:
        sys.exit("inputs of the database differ from their commit:\n" + changed)
    if not os.path.exists(arguments.database):
        sys.exit(f"no database {arguments.database}")

    views = any(path.endswith(".lef") for path in arguments.files)
    lines = [
        arguments.heading or f"{arguments.design} hand-off, written by make handoff",
        "",
        f"database  {arguments.database}",
        f"run       {arguments.run}",
        f"commit    {arguments.commit}",
        "",
        "The commit is the last one that changed an input of the database or of its views, as",
        "the stages' stamps hash them:",
        *[f"  {path}" for path in arguments.inputs],
        "A commit of the hand-off files alone leaves it unchanged.",
        "",
    ]
    if views:
        lines += [
            "The LEF, the Liberty models and the SDC have a first line of their own in place of the",
            "writer's, which names the router and its version. The SDC also leaves out the list of",
            "the kit's Liberty files that the ECO session read, and the library name in each",
            "set_driving_cell, which is the slow corner's and would stop the file from being read at",
            "another corner.",
            "",
        ]
    lines += [
        "The checksums hold for this database. A rebuild of the database that changes it",
        "changes them too, and the committed copies must then be renewed.",
        "",
        f"{'file':<24} {'bytes':>10}  {'sha256':<64}  committed",
    ]
    for path in arguments.files:
        name = os.path.basename(path)
        committed = "yes" if name in arguments.committed else "no"
        lines.append(f"{name:<24} {os.path.getsize(path):>10}  {sha256(path)}  {committed}")
    missing = set(arguments.committed) - {os.path.basename(path) for path in arguments.files} - {os.path.basename(arguments.out)}
    if missing:
        sys.exit(f"committed files not in the hand-off: {', '.join(sorted(missing))}")
    lines.append(f"{os.path.basename(arguments.out):<24} {'':>10}  {'(this file)':<64}  yes")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
