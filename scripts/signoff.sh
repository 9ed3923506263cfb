#!/bin/bash
# make signoff: both levels from RTL to GDS, their hand-off views, the class-7 ECO and the top
# reassembled with it, then the sign-off command on the four configurations and our own checks.
#
# Each build stage runs at the thread count of the run that made the signed layout, since the
# placer and the routers repeat exactly only at one count: the partition's route at 8 threads
# (part-route-6), its repair at 5 (part-repair-9), the ECO at 6 (part-eco-8), and the top's
# placement and tree at 4 (top-route-13), its route at 12 and its repair at 8 (top-route-19). Each
# repair reads sign-off's extraction of its routed level, as part-repair-9 did.
#
# After the partition's views, the top is built beside the partition's sign-off run, then the
# class-7 ECO alone, then the other sign-off runs and the checks side by side. Each step writes
# its output to build/signoff/logs/STEP.log. A failed build stage stops the stages that need its result; the
# sign-off runs and the checks run in any case, and the script fails if any step failed.
#
# A run that is stopped goes on where it stopped when it is started again: each step that ended
# writes a stamp with a checksum of the committed files that it can read, the variants and its
# arguments, and a step whose stamp matches is not run again unless a step before it in the same
# chain ran. Records and documents are read by no step, except runs/signoff.csv, whose figures
# the sign-off runs compare. The pending list is read only by the checks, the top's files by no
# partition stage, and the repair and ECO files by no stage up to the top's final one. A sign-off
# run's stamp keeps its verdict. With changes in the checkout that git sees, no stamp is read or
# written.
#
# Called by the Makefile with MAKE, PART_VARIANT, TOP_VARIANT and SIGNOFF_JOBS in the environment.
set -u
cd "$(dirname "$0")/.."

: "${MAKE:=make}" "${PART_VARIANT:=repair}" "${TOP_VARIANT:=repair}" "${SIGNOFF_JOBS:=12}"
logs=build/signoff/logs
failed_list=$logs/failed.txt
mkdir -p "$logs"
rm -f "$failed_list"
: > "$failed_list"

# Half the sign-off jobs for each of two runs side by side.
side_jobs=$(( SIGNOFF_JOBS / 2 > 1 ? SIGNOFF_JOBS / 2 : 1 ))

note() { echo "make signoff: $* ($(date -u '+%Y-%m-%d %H:%M:%S UTC'))"; }
fail() { echo "$1" >> "$failed_list"; note "$1 failed, see $logs/$1.log"; return 1; }

# RESUME STAMPS
stamps=build/signoff/steps
mkdir -p "$stamps"
if [ -z "$(git status --porcelain --untracked-files=normal -- . ':!build' 2>/dev/null)" ] &&
   git rev-parse HEAD > /dev/null 2>&1; then
  stamps_on=1
else
  stamps_on=0
  note "the checkout has changes or no commit, so every step runs"
fi

# Files that a step can read, as patterns of the paths (each followed by a space) left out of
# the checksum
unread_by_all='^(runs/|doc/|README\.md |\.ci/|scripts/signoff\.sh )'
unread_by_builds='^(signoff/pending |tests/|tb/|model/dqs_ref_model\.sv |model/murphi/)'
unread_by_part='^(flow/top/|flow/top\.mk |flow/repair/dqs_top\.tcl |constraints/dqs_top|signoff/dqs_top)'
# RTL of the top alone, which the partition's build stages do not read (designs/dqs_part.json)
unread_by_part_build='^(design\.json |rtl/(dqs_top|dqs_qs_in|dqs_cmd_fifo|dqs_dq_out|dqs_egress|dqs_shaper|dqs_axi|dqs_regs|dqs_rf_64x64|dqs_sync)\.sv )'
unread_by_top_route='^(flow/repair/|eco/|signoff/)'
step_class() {
  case $1 in
    signoff_dqs_part*) echo part-check;;
    part-*) echo part;;
    top-cts|top-final) echo top-route;;
    top-*) echo build;;
    *) echo check;;
  esac
}
# A sign-off run also reads runs/signoff.csv, whose figures its record check compares.
content_key() {  # NAME
  local class
  class=$(step_class "$1")
  { git ls-files -s | awk '{print $4, $2}' | grep -v -E "$unread_by_all"
    case $class in part-check|check) git ls-files -s runs/signoff.csv | awk '{print $4, $2}';; esac; } |
    { case $class in
        part) grep -v -E "$unread_by_builds" | grep -v -E "$unread_by_part" | grep -v -E "$unread_by_part_build";;
        top-route) grep -v -E "$unread_by_builds" | grep -v -E "$unread_by_top_route";;
        build) grep -v -E "$unread_by_builds";;
        part-check) grep -v -E "$unread_by_part";;
        *) cat;;
      esac; } | md5sum | cut -d' ' -f1
}
stamp_line() {  # NAME ARGUMENTS...
  echo "$(content_key "$1") $PART_VARIANT $TOP_VARIANT | ${*:2}"
}

# Set once a step runs in this shell; a subshell's chain keeps its own copy.
ran=0
stamp_ok() {  # NAME ARGUMENTS...: the step ended before on these files and nothing before it ran
  [ $stamps_on = 1 ] && [ $ran = 0 ] && [ -f "$stamps/$1" ] &&
    [ "$(head -1 "$stamps/$1")" = "$(stamp_line "$@")" ]
}
stamp_write() {  # NAME ARGUMENTS... [, verdict on stdin]
  [ $stamps_on = 1 ] || return 0
  { stamp_line "$@"; cat; } > "$stamps/$1"
}

# step NAME MAKE-ARGUMENTS...
step() {
  local name=$1; shift
  if stamp_ok "$name" "$@"; then
    note "$name ended before on the same files, not run again"
    return 0
  fi
  ran=1
  rm -f "$stamps/$name"
  note "$name started"
  if $MAKE --no-print-directory "$@" > "$logs/$name.log" 2>&1; then
    note "$name done"
    stamp_write "$name" "$@" < /dev/null
  else
    fail "$name"
  fi
}

# check LEVEL JOBS EXTRA-ARGUMENTS...: the sign-off command on one configuration.
part_views=build/dqs_part/views$([ "$PART_VARIANT" = base ] || echo "_$PART_VARIANT")
check() {
  local level=$1 jobs=$2; shift 2
  local args=()
  case $level in
    dqs_part|dqs_part_eco) args=(-D "part_variant=$PART_VARIANT");;
    dqs_top) args=(-D "part_variant=$PART_VARIANT" -D "top_variant=$TOP_VARIANT"
                   -D "part_lef=$part_views/dqs_part.lef" -D "part_slow_lib=$part_views/dqs_part_ss.lib"
                   -D "part_typical_lib=$part_views/dqs_part_tt.lib" -D "part_fast_lib=$part_views/dqs_part_ff.lib");;
    dqs_top_eco) args=(-D "top_variant=$TOP_VARIANT");;
  esac
  local verdict
  if stamp_ok "signoff_$level" "${args[@]}" "$@"; then
    verdict=$(sed -n 2p "$stamps/signoff_$level")
    note "signoff $level ended before on the same files with $verdict, not run again"
  else
    ran=1
    rm -f "$stamps/signoff_$level"
    note "signoff $level started"
    local status=0
    signoff run "signoff/$level.toml" -j "$jobs" "${args[@]}" "$@" --out "build/signoff/$level" \
      > "$logs/signoff_$level.log" 2>&1 || status=$?
    verdict="$(grep -h -o 'SIGNOFF [A-Z]*' "$logs/signoff_$level.log" | tail -1) (exit $status)"
    # A run that was stopped writes no verdict and no stamp.
    grep -q 'SIGNOFF [A-Z]' <<< "$verdict" && echo "$verdict" | stamp_write "signoff_$level" "${args[@]}" "$@"
    note "signoff $level: $verdict"
  fi
  # OPEN ends with exit 0, and only a PASS signs a level off.
  case $verdict in "SIGNOFF PASS (exit 0)") ;; *) fail "signoff_$level";; esac
}

# PARTITION
built=1
step part-final part-final PART_CORES=8 || built=0
if [ $built = 1 ] && [ "$PART_VARIANT" = repair ]; then
  # Sign-off's extraction of the routed partition, which the repair stage reads. Its timing
  # misses are what the repair is for, so only the parasitics are judged here.
  if stamp_ok part-extract; then
    note "part-extract ended before on the same files, not run again"
  else
    ran=1
    rm -f "$stamps/part-extract"
    note "part-extract started"
    signoff run signoff/dqs_part.toml --only timing -D part_variant=base -j 4 --out build/signoff/part_base \
      > "$logs/part-extract.log" 2>&1
    for corner in SS TT FF; do
      test -s build/signoff/part_base/parasitics/$corner.spef || { fail part-extract; built=0; break; }
    done
    [ $built = 0 ] || { note "part-extract done"; stamp_write part-extract < /dev/null; }
  fi
  [ $built = 0 ] || step part-repair part-repair PART_CORES=5 \
    PART_SIGNOFF_PARASITICS="$PWD/build/signoff/part_base/parasitics" || built=0
fi
[ $built = 0 ] || step part-views part-views PART_CORES=4 || built=0
# The top is built on the views of the routed partition as the route left it (flow/top.mk). They are
# written here, before the ECO's views, which log into the same folder.
if [ $built = 1 ] && [ "$PART_VARIANT" != base ]; then
  step part-views-base part-views PART_VARIANT=base PART_CORES=4 || built=0
fi

part_ran=$ran

# Sign-off's extraction of the routed top, which the top's repair stage reads, as the partition's
# does. With the flow's own extraction the repair of top-route-19 left -0.2 ps of setup and
# -2.7 ps of hold at FF that sign-off found.
top_extract() {
  if stamp_ok top-extract; then
    note "top-extract ended before on the same files, not run again"
    return 0
  fi
  ran=1
  rm -f "$stamps/top-extract"
  note "top-extract started"
  signoff run signoff/dqs_top.toml --only timing -D part_variant="$PART_VARIANT" -D top_variant=base \
    -D part_lef="$part_views/dqs_part.lef" -D part_slow_lib="$part_views/dqs_part_ss.lib" \
    -D part_typical_lib="$part_views/dqs_part_tt.lib" -D part_fast_lib="$part_views/dqs_part_ff.lib" \
    -j 4 --out build/signoff/top_base > "$logs/top-extract.log" 2>&1
  local corner
  for corner in SS TT FF; do
    test -s build/signoff/top_base/parasitics/$corner.spef || { fail top-extract; return 1; }
  done
  note "top-extract done"
  stamp_write top-extract < /dev/null
}

# TOP
# The partition's own sign-off runs beside the top's build. The class-7 ECO runs alone after it:
# its reroute rounds grew to 42.6 GB at 6 threads beside the top's route and were stopped by the
# kernel (release-1).
if [ $built = 1 ]; then
  rm -f "$logs/ran_top" "$logs/ran_part"
  (
    trap '[ $ran = 0 ] || touch "$logs/ran_top"' EXIT
    step top-cts top-cts THREADS=4 &&
    step top-final top-final THREADS=12 &&
    { [ "$TOP_VARIANT" != repair ] || { top_extract && step top-repair top-repair THREADS=8 \
        TOP_SIGNOFF_PARASITICS="$PWD/build/signoff/top_base/parasitics"; }; } &&
    step top-views top-views THREADS=4
  ) &
  top_chain=$!
  (
    trap '[ $ran = 0 ] || touch "$logs/ran_part"' EXIT
    step part-handoff part-handoff PART_CORES=4
    check dqs_part "$side_jobs"
  ) &
  wait $top_chain; top_built=$?
  wait
  top_ran=$part_ran
  [ ! -f "$logs/ran_top" ] || top_ran=1
  sign_ran=$top_ran
  [ ! -f "$logs/ran_part" ] || sign_ran=1

  # ECO
  ran=$part_ran
  eco_built=0
  step part-eco part-eco PART_CORES=6 && eco_built=1
  eco_ran=$ran
else
  note "the top and the ECO skipped, since the partition was not built"
  echo top-final >> "$failed_list"
  top_built=1
  eco_built=0
  check dqs_part "$side_jobs"
  top_ran=1 sign_ran=1 eco_ran=1
fi

# SIGN-OFF OF BOTH LEVELS AND OUR OWN CHECKS
# Flat timing reads the netlists and parasitics that the sign-off runs of both levels write.
(
  ran=$sign_ran
  if [ "$top_built" = 0 ]; then
    check dqs_top "$side_jobs"
    step flat-timing -j4 flat-timing FLAT_THREADS=1
  else
    check dqs_top "$side_jobs"
  fi
) &
(
  ran=$eco_ran
  if [ $eco_built = 1 ]; then
    step part-eco-views part-eco-views PART_CORES=4 &&
    step part-handoff-eco part-handoff PART_VARIANT=eco PART_CORES=4
    # The ECO's sign-off runs read the patched RTL and its synthesis (release-1 ran without them).
    step eco-rtl eco-rtl && step part-eco-synth part-eco-synth PART_CORES=4
    check dqs_part_eco "$side_jobs"
    [ $top_ran = 0 ] || ran=1
    if [ "$top_built" = 0 ]; then
      step top-eco top-eco THREADS=4 && step top-eco-views top-eco-views THREADS=4
    else
      note "top-eco skipped, since the top was not built"
      echo top-eco >> "$failed_list"
    fi
  else
    note "the ECO's views and the reassembled top skipped, since the ECO was not built"
    echo top-eco >> "$failed_list"
    step eco-rtl eco-rtl && step part-eco-synth part-eco-synth PART_CORES=4
    check dqs_part_eco "$side_jobs"
  fi
  check dqs_top_eco "$side_jobs"
  step flat-timing-eco -j4 flat-timing-eco FLAT_THREADS=1
) &
( [ $sign_ran = 0 ] && [ $eco_ran = 0 ] || ran=1
  for name in scan-shift-part scan-shift-top xprop targets wells part-eco-lef; do step $name $name; done ) &
wait

if [ -s "$failed_list" ]; then
  echo "make signoff: failed: $(tr '\n' ' ' < "$failed_list")"
  exit 1
fi
echo "make signoff: every step passed"
