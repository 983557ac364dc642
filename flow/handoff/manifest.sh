#!/bin/bash
# Manifest of the hand-off views
#
# Usage: flow/handoff/manifest.sh HANDOFF_DIR
set -uo pipefail

handoff=$1
manifest=$handoff/MANIFEST.txt
mkdir -p "$handoff"
echo "writing $manifest"

# Print a file's size, sha256 and time of writing
describe() {
  printf '%s bytes, sha256 %s, written %s' "$(stat -c %s "$1")" "$(sha256sum < "$1" | cut -c1-64)" \
    "$(date -u -d "@$(stat -c %Y "$1")" '+%Y-%m-%d %H:%M UTC')"
}

# Print the newest commit whose tracked files all have the content that a
# stamp (sha256sum output) lists, and the stamp's files that git does not track
sources() {
  local stamp=$1 sum path commit matched
  local -a tracked=() untracked=()
  while read -r sum path; do
    if git ls-files --error-unmatch -- "$path" > /dev/null 2>&1; then
      tracked+=("$path")
    else
      untracked+=("$path")
    fi
  done < "$stamp"
  for commit in $(git rev-list -n 500 HEAD -- "${tracked[@]}"); do
    matched=1
    while read -r sum path; do
      git ls-files --error-unmatch -- "$path" > /dev/null 2>&1 || continue
      if [ "$(git show "$commit:$path" 2> /dev/null | sha256sum | cut -c1-64)" != "$sum" ]; then
        matched=0
        break
      fi
    done < "$stamp"
    if [ $matched = 1 ]; then
      printf 'commit %s (%s), which holds the %d tracked files of %s' "$(git rev-parse --short "$commit")" \
        "$(git log -1 --format=%s "$commit" | cut -c1-70)" "${#tracked[@]}" "$stamp"
      [ "$commit" = "$(git rev-list -n 1 HEAD -- "${tracked[@]}")" ] && printf ', unchanged since'
      [ ${#untracked[@]} -gt 0 ] && printf '; untracked: %s' "${untracked[*]}"
      return
    fi
  done
  printf 'no commit holds the files of %s' "$stamp"
}

{
  echo "Hand-off views of the tile binning unit"
  echo
  echo "Written by make handoff (flow/handoff.mk) on $(date -u '+%Y-%m-%d %H:%M UTC'), in a tree at commit" \
    "$(git rev-parse --short HEAD)$(git diff --quiet HEAD -- flow constraints && echo '' || echo ', with uncommitted changes in flow/ or constraints/')."
  echo "Tools: ${PNR_VERSION:-place and route version not given}; $(klayout -v 2>/dev/null)."
  echo "Paths are relative to the repository. Files under each revision are relative to $handoff."

  for revision in base b; do
    dir=$handoff/$revision
    echo
    if [ ! -f "$dir/complete" ]; then
      echo "Revision $revision: not built (make handoff-$revision)"
      continue
    fi
    echo "Revision $revision"
    echo

    # Inputs of each level
    while read -r name path; do
      label=${name#HANDOFF_*_}
      case $label in
        *_RUN)
          if [ -f "runs/$path.rst" ]; then
            record="record runs/$path.rst"
          elif grep -q "^$path " runs/README.rst; then
            record="row of runs/README.rst"
          else
            record="no record in runs/ yet"
          fi
          printf '  %-18s %s (%s)\n' "$label" "$path" "$record" ;;
        *_STAMP)
          printf '  %-18s %s\n' "$label" "$(sources "$path")" ;;
        *_SIGNOFF|CONSTRAINTS)
          printf '  %-18s %s\n' "$label" "$path" ;;
        *)
          printf '  %-18s %s\n  %-18s %s\n' "$label" "$path" "" "$(describe "$path")" ;;
      esac
    done < "$dir/inputs.txt"
    echo

    # Files, each with its origin
    find "$dir" -mindepth 2 -type f -not -path "$dir/work/*" | sort | while read -r file; do
      printf '%s\n    %s\n' "${file#$handoff/}" "$(describe "$file" | sed 's/, written.*//')"
      origin=$(awk -v file="$file" '$1 == file {$1 = ""; line = $0} END {print substr(line, 2)}' "$dir/work/origins.txt")
      printf '    from %s\n' "${origin:-(not recorded)}"
    done
  done
} > "$manifest.new"
mv "$manifest.new" "$manifest"
echo "listed $(grep -c '^    from' "$manifest") files in $manifest"
