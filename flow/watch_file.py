#!/usr/bin/env python3
# ------------------------------------------------------------------------
# watch_file.py
# Runs a command while polling one file, and fails if it is ever missing
# ------------------------------------------------------------------------

# A patched copy is remade while a sign-off may read it; a reader must
# never find its files missing. This runs the command that remakes the
# copy and looks for the file every few hundred microseconds until the
# command ends.

import argparse
import os
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--path", required=True, help="the file that must stay in place")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the command to run")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("watch_file: no command given")
    if not os.path.isfile(args.path):
        sys.exit(f"watch_file: FAIL, {args.path} is missing before the command starts")

    polls = missing = 0
    process = subprocess.Popen(command)
    while process.poll() is None:
        polls += 1
        if not os.path.isfile(args.path):
            missing += 1
        time.sleep(0.0002)
    if not os.path.isfile(args.path):
        missing += 1
    if process.returncode != 0:
        sys.exit(f"watch_file: FAIL, the command ended with {process.returncode}")
    if polls == 0:
        sys.exit("watch_file: FAIL, the command ended before the first poll, so nothing was watched")
    if missing:
        sys.exit(f"watch_file: FAIL, {args.path} was missing at {missing} of {polls} polls")
    print(f"watch_file: {args.path} in place at all {polls} polls")


if __name__ == "__main__":
    main()
