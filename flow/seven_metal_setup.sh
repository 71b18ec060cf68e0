#!/usr/bin/env bash
# Seven-metal copy of the ASAP7 platform, checked to differ from the installed kit only by removals
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 INSTALLED_PLATFORM COPY (such as \$FLOW_HOME/platforms/asap7 build/kit/asap7)" >&2
  exit 2
fi
kit=$1
copy=$2

# The scripts sit beside this one in the hand-off, and in flow/ and scripts/ of the block's repository
here=$(cd "$(dirname "$0")" && pwd)
make_kit=$here/make_kit.py
check_kit=$here/check_kit.py
[ -f "$check_kit" ] || check_kit=$here/../scripts/check_kit.py

python3 "$make_kit" "$kit" "$copy"
python3 "$check_kit" "$kit" "$copy"
