import os
import re
import sys
import tomllib

# KEY is a [files] key, or MACRO.KEY of a [[macro]] entry, which may be absent
if len(sys.argv) != 3:
    sys.exit("usage: signoff_files.py CONFIG.toml KEY|MACRO.KEY")
path, key = sys.argv[1:]
with open(path, "rb") as source:
    config = tomllib.load(source)

if "." in key:
    name, key = key.split(".", 1)
    files = next((macro for macro in config.get("macro", []) if macro.get("name") == name), {})
    if key not in files:
        sys.exit(0)
else:
    files = config.get("files", {})
    if key not in files:
        sys.exit(f"{path}: no [files] {key}")

# $NAME is a [vars] entry or an environment variable, as sign-off reads it
names = dict(os.environ)
names.update(config.get("vars", {}))


def expand(match):
    name = match.group(1) or match.group(2)
    if name not in names:
        sys.exit(f"{path}: {key} names ${name}, which is neither in [vars] nor set")
    return names[name]


print(re.sub(r"\$\{(\w+)\}|\$(\w+)", expand, files[key]))
