#!/bin/bash
set -euo pipefail

dir=$1
database=$2
shift 2

{
  echo "# written by flow/views_manifest.sh (make views) from $database"
  printf "%-24s %14s  %s\n" view bytes sha256
  for view in "$@"; do
    if [ ! -s "$dir/$view" ]; then
      echo "views_manifest: $dir/$view is missing or empty" >&2
      exit 1
    fi
    printf "%-24s %14d  %s\n" "$view" "$(stat -c %s "$dir/$view")" "$(sha256sum "$dir/$view" | cut -d' ' -f1)"
  done
} > "$dir/manifest.tmp"
mv "$dir/manifest.tmp" "$dir/manifest.txt"
