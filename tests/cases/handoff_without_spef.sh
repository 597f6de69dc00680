#!/usr/bin/env bash
# Copy of a sign-off folder, as links, without the typical corner's SPEF
set -euo pipefail

source=$(realpath "$1")
copy=$2

rm -rf "$copy"
mkdir -p "$copy"
(cd "$source" && find . -type d -printf '%P\n') | while read -r folder; do
  mkdir -p "$copy/$folder"
done
(cd "$source" && find . ! -type d -printf '%P\n') | while read -r file; do
  [[ $file == parasitics/TT.spef ]] || ln -s "$source/$file" "$copy/$file"
done
echo "$copy: links to $source without parasitics/TT.spef"
