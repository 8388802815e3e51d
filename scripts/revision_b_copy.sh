#!/usr/bin/env bash
# Revision B on a patched copy of the working tree: revision_b_copy.sh DIR [COMMAND...]
set -euo pipefail
cd "$(dirname "$0")/.."

[ $# -ge 1 ] || { echo "usage: $0 DIR [COMMAND...]"; exit 2; }
base=$1
shift
copy=$base/vdec

# Fresh copy without git metadata. The copy's own build folder stays, since
# revision B's ECO database and sign-off outputs live there.
mkdir -p "$copy"
find "$copy" -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
tar -c --exclude=./build --exclude=./.git . | tar -x -C "$copy"

# No fuzz: a hunk that only fits loosely means revision A moved under the patch.
if ! (cd "$copy" && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/level_rule.patch); then
    echo "FAIL revision B: eco/level_rule.patch does not apply to this revision A"
    exit 1
fi
echo "revision B copy: $copy"

if [ $# -gt 0 ]; then
    cd "$copy"
    exec "$@"
fi
