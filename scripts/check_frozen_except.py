#!/usr/bin/env python3
"""Holds a configuration's [frozen] except list to the nets that a metal-only stage says it changed."""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] except list")
    parser.add_argument("--nets", action="append", required=True, help="file of changed net names, one a line")
    parser.add_argument("--pattern", action="append", default=[], help="an except entry that is a pattern, as eco2_*")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            frozen = tomllib.load(handle).get("frozen")
        changed = set()
        for path in args.nets:
            with open(path) as handle:
                changed.update(line.strip() for line in handle if line.strip())
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"frozen except: FAIL {error}")
        return 1
    if not frozen or "except" not in frozen:
        print(f"frozen except: FAIL {args.config} has no [frozen] except list")
        return 1
    if not changed:
        print("frozen except: FAIL the stage lists no changed net")
        return 1

    listed = set(frozen["except"])
    missing_patterns = sorted(set(args.pattern) - listed)
    names = listed - set(args.pattern)
    unlisted = sorted(changed - names)
    stale = sorted(names - changed)
    for name in missing_patterns:
        print(f"frozen except: FAIL pattern {name} is not listed")
    for name in unlisted:
        print(f"frozen except: FAIL {name} changed but is not listed")
    for name in stale:
        print(f"frozen except: FAIL {name} is listed but did not change")
    if missing_patterns or unlisted or stale:
        return 1
    print(f"frozen except: {len(names)} nets and {len(args.pattern)} patterns, as the stage changed them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
