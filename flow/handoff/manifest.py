import argparse
import csv
import hashlib
import os
import sys

parser = argparse.ArgumentParser(description="List the hand-off views of a release with the target and commit that made each.")
parser.add_argument("--release", required=True)
parser.add_argument("--name", required=True, help="name of this hand-off, such as hand-off 1.1.1 of release 1.1")
parser.add_argument("--root", required=True)
parser.add_argument("--records", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("views", nargs="+")
args = parser.parse_args()

# each stage leaves lines of FILE TARGET COMMIT
made = {}
for name in sorted(os.listdir(args.records)):
    with open(os.path.join(args.records, name)) as record:
        for line in record:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{name}: unread record line: {line.strip()}")
            made[os.path.normpath(fields[0])] = fields[1:]

rows = []
for view in args.views:
    path = os.path.normpath(view)
    if path not in made:
        sys.exit(f"{path}: no stage recorded it")
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    target, commit = made[path]
    rows.append([args.name, args.release, os.path.relpath(path, args.root), target, commit, digest.hexdigest(), os.path.getsize(path)])

# files of an earlier hand-off that no stage makes any more are taken out, so the folder holds only what is listed
listed = {os.path.normpath(view) for view in args.views}
work = os.path.normpath(os.path.join(args.root, "work"))
for folder, subfolders, files in os.walk(args.root):
    if os.path.normpath(folder).startswith(work):
        continue
    for name in files:
        path = os.path.normpath(os.path.join(folder, name))
        if path not in listed and path != os.path.normpath(args.out):
            os.remove(path)
            print(f"removed {path}, which no stage makes")

with open(args.out, "w", newline="") as target:
    writer = csv.writer(target)
    writer.writerow(["handoff", "release", "file", "target", "commit", "sha256", "bytes"])
    writer.writerows(rows)
print(f"{args.out}: {len(rows)} files of {args.name}")
