#!/usr/bin/env bash
# check_base_unchanged.sh RELEASE STAMP...
# Fails if any project file that the stamps list differs from its state at RELEASE.
set -euo pipefail
release=$1
shift
files=$(cat "$@" | grep -E '^[0-9a-f]{64}  ' | cut -c67- | grep -v -e '^build/' -e '^/' | sort -u)
if [ -z "$files" ]; then
  echo "no project files in the stamps"
  exit 1
fi
echo "$(echo "$files" | wc -l) project files read by the base stages, against $release"
git diff --exit-code --stat "$release" -- $files
echo "base inputs unchanged since $release"
