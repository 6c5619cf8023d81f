#!/bin/sh
# Stage stamp: the setting string, then each input's digest and its name
# relative to the checkout. Netlists are hashed without Yosys's source
# attributes, which hold the checkout's path, so that a checkout elsewhere
# reuses the stages. A missing input fails.
set -eu
printf '%s\n' "$1"
shift
root=$(pwd)/
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "content_hash: missing input $file" >&2
    exit 1
  fi
  case $file in
    *.v) digest=$(sed 's/(\* src = "[^"]*" \*)//g' "$file" | sha256sum) ;;
    *) digest=$(sha256sum < "$file") ;;
  esac
  printf '%s  %s\n' "${digest%% *}" "${file#"$root"}"
done
