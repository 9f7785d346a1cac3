import argparse
import glob
import os
import re
import sys
import tomllib
from pathlib import Path


def load(path, seen=()):
    path = Path(path)
    if path in seen:
        sys.exit(f"{path}: included twice")
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"{path}: {error}")
    merged = {"vars": {}, "files": {}, "mode": []}
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        inner = load(name, seen + (path,))
        merged["vars"].update(inner["vars"])
        merged["files"].update(inner["files"])
        merged["mode"] += inner["mode"]
    merged["vars"].update(config.get("vars", {}))
    merged["files"].update(config.get("files", {}))
    merged["mode"] += config.get("mode", [])
    return merged


# PATHS
# As the sign-off command reads them: $FLOW_HOME, $PDK_ROOT and the [vars]
# entries are replaced, and a wildcard must match exactly one file.
def expand(text, variables):
    def replace(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in ("FLOW_HOME", "PDK_ROOT") and os.environ.get(name):
            return os.environ[name]
        sys.exit(f"{text}: ${name} is neither a [vars] entry nor set")

    path = re.sub(r"\$\{(\w+)\}|\$(\w+)", replace, text)
    if "*" in path:
        found = glob.glob(path)
        if len(found) != 1:
            sys.exit(f"{path}: matches {len(found)} files, not one")
        path = found[0]
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("query", choices=["file", "modes", "sdc"])
    parser.add_argument("name", nargs="?")
    args = parser.parse_args()

    config = load(args.config)
    for define in args.defines:
        name, _, value = define.partition("=")
        config["vars"][name] = value

    if args.query == "modes":
        names = [mode["name"] for mode in config["mode"]]
        if not names:
            sys.exit(f"{args.config}: no [[mode]]")
        print(" ".join(names))
    elif args.query == "file":
        if args.name not in config["files"]:
            sys.exit(f"{args.config}: no [files] {args.name}")
        print(expand(config["files"][args.name], config["vars"]))
    else:
        modes = [mode for mode in config["mode"] if mode["name"] == args.name]
        if len(modes) != 1:
            sys.exit(f"{args.config}: {len(modes)} modes named {args.name}")
        sdc = modes[0]["sdc"]
        print(" ".join(expand(path, config["vars"]) for path in ([sdc] if isinstance(sdc, str) else sdc)))


if __name__ == "__main__":
    main()
