#!/usr/bin/env bash
# Adds a swap file where memory and swap together fall short of what a flow step needs.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/memory.sh GB SWAP_FILE" >&2
  exit 2
fi
need_gb=$1
file=$(realpath -m "$2")

memory_kb=$(awk '/^MemTotal:/ {print $2}' /proc/meminfo)
swap_kb=$(awk '/^SwapTotal:/ {print $2}' /proc/meminfo)
have_gb=$(( (memory_kb + swap_kb) / 1048576 ))
if [ "$have_gb" -ge "$need_gb" ]; then
  echo "memory: $have_gb GB of memory and swap, $need_gb GB needed"
  exit 0
fi

# A swap file of an earlier step that is now too small is taken out and made again at the size needed.
if swapon --show=NAME --noheadings | grep -qxF "$file"; then
  if ! swapoff "$file"; then
    echo "memory: $have_gb GB with $file in use and not released, $need_gb GB needed" >&2
    exit 1
  fi
  swap_kb=$(awk '/^SwapTotal:/ {print $2}' /proc/meminfo)
  have_gb=$(( (memory_kb + swap_kb) / 1048576 ))
fi
add_gb=$(( need_gb - have_gb + 1 ))
mkdir -p "$(dirname "$file")"
rm -f "$file"

# A swap file must not fill the disk that the flow writes to: keep 10 GB free.
free_gb=$(( $(df --output=avail -k "$(dirname "$file")" | tail -1) / 1048576 ))
if [ "$free_gb" -lt $(( add_gb + 10 )) ]; then
  echo "memory: $have_gb GB of memory and swap, $need_gb GB needed, and only $free_gb GB free on disk for swap" >&2
  exit 1
fi
echo "memory: $have_gb GB of memory and swap, $need_gb GB needed; adding $add_gb GB of swap in $file"
if ! { fallocate -l "${add_gb}G" "$file" && chmod 600 "$file" && mkswap "$file" > /dev/null && swapon "$file"; }; then
  rm -f "$file"
  echo "memory: no swap added (swapon needs root); give the machine $need_gb GB of memory and swap" >&2
  exit 1
fi
