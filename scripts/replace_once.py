#!/usr/bin/env python3
# ============================================================================
# replace_once.py - edit a text found exactly once in a file
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Replace a text that occurs exactly once.")
    parser.add_argument("file")
    parser.add_argument("old", help="text to replace, matched exactly")
    parser.add_argument("new", help="text put in its place")
    args = parser.parse_args()

    with open(args.file) as handle:
        text = handle.read()
    count = text.count(args.old)
    if count != 1:
        print("replace_once: %s holds '%s' %d times, not once" % (args.file, args.old, count))
        return 1
    if args.new in text:
        print("replace_once: %s already holds '%s'" % (args.file, args.new))
        return 1
    with open(args.file, "w") as handle:
        handle.write(text.replace(args.old, args.new))
    print("replace_once: %s: '%s' -> '%s'" % (args.file, args.old, args.new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
