#!/usr/bin/env bash
# Build the flow's ASAP7 platform without the withdrawn 256x128 SRAM
set -euo pipefail

withdrawn=fakeram_256x128
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: setup_platform.sh TARGET_DIR}

if [[ ! -d $source_dir ]]; then
  echo "setup_platform: $source_dir not found" >&2
  exit 1
fi

# The copy holds links into the installation, so it stays out of the
# committed tree. The ignored build folder is the one place in the checkout
# where it may stand.
repo_dir=$(realpath "$(dirname "$0")/../..")
case $(realpath -m "$target_dir")/ in
  "$repo_dir"/build/*|"$(realpath -m "$repo_dir/build")"/*)
    ;;
  "$repo_dir"/*)
    echo "setup_platform: $target_dir lies inside the repository, outside build/" >&2
    exit 1
    ;;
esac

rm -rf "$target_dir"
mkdir -p "$target_dir"

# Mirror the platform
# Files of the withdrawn macro are left out. A text file that lists it gets
# a copy without those lines, every other file a link to the installed one.
cd "$source_dir"
find . -mindepth 1 -type d -printf '%P\n' | while read -r folder; do
  mkdir -p "$target_dir/$folder"
done
find . -type f -printf '%P\n' | while read -r file; do
  if [[ $file == *"$withdrawn"* ]]; then
    continue
  fi
  if grep -Iq "$withdrawn" "$file"; then
    grep -v "$withdrawn" "$file" > "$target_dir/$file"
  else
    ln -s "$source_dir/$file" "$target_dir/$file"
  fi
done

# Check the copy
if find -L "$target_dir" -name "*$withdrawn*" | grep -q . \
   || grep -rIlq "$withdrawn" -- "$target_dir"; then
  echo "setup_platform: $withdrawn is still in $target_dir" >&2
  exit 1
fi
echo "setup_platform: $target_dir built from $source_dir without $withdrawn"
