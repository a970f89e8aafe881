#!/bin/sh
# Stage record
#
# Usage: sh flow/lib/stage_record.sh begin|end LEVEL_DIR STAGE [THREADS]
#
# 'begin' keeps the start time; 'end' appends one line to LEVEL_DIR/stages.txt
# with the stage, its start and end, its duration, its thread count and the
# checkout's commit, marked 'modified' when a committed file outside runs/,
# doc/ and the README differs from it.

action=$1
level_dir=$2
stage=$3
threads=${4:-1}
mkdir -p "$level_dir/logs"
start_file="$level_dir/logs/$stage.start"

# Name the checkout's commit and whether its flow files differ from it
checkout_state() {
  commit=$(git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)
  state=clean
  if [ "$commit" = unknown ]; then
    state=unknown
  elif ! git diff --quiet HEAD -- . ':!runs' ':!doc' ':!README.md' 2>/dev/null; then
    state=modified
  fi
  echo "$commit $state"
}

case "$action" in
  begin)
    echo "$(date -u +%s) $(checkout_state)" > "$start_file"
    ;;
  end)
    if [ ! -f "$start_file" ]; then
      echo "stage_record: no start time for $stage in $level_dir" >&2
      exit 1
    fi
    read -r start commit state < "$start_file"
    end=$(date -u +%s)
    set -- $(checkout_state)
    if [ "$1 $2" != "$commit $state" ]; then
      state="$state; $1 $2 at the end"
    fi
    printf '%-10s %s  %s  %4d min  %2s threads  commit %s (%s)\n' "$stage" \
      "$(date -u -d "@$start" +%Y-%m-%dT%H:%MZ)" "$(date -u -d "@$end" +%Y-%m-%dT%H:%MZ)" \
      $(( (end - start + 30) / 60 )) "$threads" "$commit" "$state" >> "$level_dir/stages.txt"
    rm -f "$start_file"
    ;;
  *)
    echo "stage_record: unknown action $action" >&2
    exit 1
    ;;
esac
