#!/bin/bash
# Inputs of one revision's hand-off
#
# Usage: flow/handoff/check_inputs.sh REVISION_DIR NAME=PATH ...
set -uo pipefail

revision_dir=$1
shift
revision=$(basename "$revision_dir")
mkdir -p "$revision_dir"
list=$revision_dir/inputs.txt
: > "$list"

# List every input in REVISION_DIR/inputs.txt; each must exist but the
# sign-off run and the run record, which the later steps look up
missing=0
declare -A input
for pair in "$@"; do
  name=${pair%%=*}
  path=${pair#*=}
  input[$name]=$path
  echo "$name $path" >> "$list"
  case $name in
    *_SIGNOFF|*_RUN) continue ;;
  esac
  if [ -z "$path" ] || [ ! -e "$path" ]; then
    echo "handoff-$revision: $name = ${path:-(empty)} is missing"
    missing=$((missing + 1))
  fi
done

# Find stale files: a DEF older than its database, a GDS older than its DEF
for name in "${!input[@]}"; do
  case $name in
    *_DEF) database=${name%_DEF}_ODB; gds=${name%_DEF}_GDS ;;
    *) continue ;;
  esac
  def=${input[$name]}
  if [ -e "$def" ] && [ -e "${input[$database]:-}" ] && [ "$def" -ot "${input[$database]}" ]; then
    echo "handoff-$revision: $name = $def is older than $database = ${input[$database]}"
    missing=$((missing + 1))
  fi
  if [ -e "$def" ] && [ -e "${input[$gds]:-}" ] && [ "${input[$gds]}" -ot "$def" ]; then
    echo "handoff-$revision: $gds = ${input[$gds]} is older than $name = $def"
    missing=$((missing + 1))
  fi
done

if [ $missing -gt 0 ]; then
  echo "handoff-$revision: $missing inputs missing or stale; build them (make final-slice final-top for the base" \
    "revision, the ECO flow for stepping B) or point the variables above at them"
  exit 1
fi
echo "handoff-$revision: inputs found, listed in $list"
