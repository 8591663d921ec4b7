"""Design file of a sign-off configuration"""

import sys
import tomllib


def settings(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: config_design.py signoff/NAME.toml")
    top = settings(sys.argv[1])

    # the design key, in the file or in exactly one of its includes
    found = [(sys.argv[1], top["design"])] if "design" in top else []
    for name in top.get("include", []):
        included = settings(name)
        if "design" in included:
            found.append((name, included["design"]))
    if len(found) != 1:
        sys.exit(f"config_design: {sys.argv[1]} sets design {len(found)} times: {found}")
    print(found[0][1])


if __name__ == "__main__":
    main()
