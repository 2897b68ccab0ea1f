#!/bin/sh
# ------------------------------------------------------------------------
# run_lock.sh
# One run at a time in a checkout
# ------------------------------------------------------------------------

# make signoff, make ci and .ci/run remake the patched copies, layouts and
# reports that they then read. A second run started in the same checkout
# while one is going waits for it here, so that neither remakes a file
# that the other is reading. Runs inside a locked one pass straight on.
set -u
if [ -n "${RAJKOT_RUN_LOCKED:-}" ]; then
  exec "$@"
fi
command -v flock >/dev/null || { echo "run_lock: flock is not installed" >&2; exit 1; }
root=$(cd "$(dirname "$0")/.." && pwd)
lock="$root/Makefile"
export RAJKOT_RUN_LOCKED=1
if ! flock -n "$lock" true; then
  echo "run_lock: another run holds this checkout; waiting for it (at most 3 hours)" >&2
fi
flock -w 10800 -E 75 "$lock" "$@"
status=$?
if [ $status -eq 75 ]; then
  echo "run_lock: FAIL, the checkout was still held by another run after 3 hours" >&2
fi
exit $status
