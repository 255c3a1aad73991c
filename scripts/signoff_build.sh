#!/bin/sh
# Usage: scripts/signoff_build.sh (from the project root; make signoff calls
# it with SIGNOFF_MAKE, SIGNOFF_MEASURE, SIGNOFF_THREADS and SIGNOFF_OUT set).
#
# The sign-off build: every level from its sources to GDS, stage by stage,
# then the sign-off runs and the project's own checks (the lane's sign-off
# runs beside the top's stages). The stages run in order and stop at the
# first failure; the checks after them all run, and the script fails at the
# end if any of them failed.
#
# RESUMING
# Each stage that ends well leaves a stamp under build/signoff_stamps that
# holds the digest of the build's inputs: the content of every tracked file
# outside doc/, runs/ and the README, and the thread count (a build stage's
# digest leaves out the benches and the sign-off configuration, a lane
# stage's covers the lane's own inputs only, and the top's stages before the
# routed ECO leave out that stage's own scripts, below). When the script
# is started again on the same inputs, it passes over the stamped stages at
# the head of the list and resumes at the first one without a stamp (for
# example after the machine stopped in the middle of a stage); once one stage
# runs, every stage after it runs too. A check is passed over only while its
# stamp matches and no stage ran. Changed inputs give another digest, so
# everything runs again. make signoff-clean removes the stamps.
set -u

: "${SIGNOFF_MAKE:?}" "${SIGNOFF_MEASURE:?}" "${SIGNOFF_THREADS:?}" "${SIGNOFF_OUT:?}"
stamps=build/signoff_stamps
failed_list=build/signoff_failed.txt
log=build/signoff_build.log
mkdir -p "$stamps"

# The lane's stages have a digest of their own, over the files that its
# build reads (the lane's RTL files, as flow/common/rtl_files.py lists them
# for its synthesis, the macros, the lane's constraints and flow, the common
# flow scripts, the floorplan check and the Makefiles), so that a change to
# the top alone leaves a finished lane as it is.
inputs_digest() {
  { git ls-files -z -- "$@" | xargs -0 sha256sum; echo "threads $SIGNOFF_THREADS"; } | sha256sum | cut -d' ' -f1
}
digest=$(inputs_digest . ':!doc' ':!runs' ':!README.md')
top_digest=$(inputs_digest . ':!doc' ':!runs' ':!README.md' ':!tests' ':!tb' ':!model' ':!signoff' ':!.ci')
# The top's stages before the routed ECO stage read none of the routed ECO's
# own scripts (eco.tcl, eco_vt.tcl, eco_wire.tcl and tap_balance.tcl, which
# only top.mk's top-eco, top-eco-vt, top-eco-wire and top-tap-report
# targets run, and the Python scripts that eco.tcl and eco_wire.tcl call),
# so their digest leaves those out, and a change to the routed ECO alone
# resumes at top-eco-1 on the routed top. A script that an earlier stage
# comes to read must leave this list.
eco_only="flow/ime_top/eco.tcl flow/ime_top/eco_vt.tcl flow/ime_top/eco_wire.tcl flow/ime_top/tap_balance.tcl
  scripts/eco_wire.py scripts/spine_clearance.py scripts/spef_drop_nets.py"
eco_digest=$top_digest
# shellcheck disable=SC2086
top_digest=$(inputs_digest . ':!doc' ':!runs' ':!README.md' ':!tests' ':!tb' ':!model' ':!signoff' ':!.ci' \
  $(for f in $eco_only; do echo ":!$f"; done))
lane_rtl=$(${PYTHON:-python3} flow/common/rtl_files.py ime_lane --rtl rtl) || lane_rtl=
# shellcheck disable=SC2086
lane_digest=$(inputs_digest $lane_rtl macros designs 'constraints/ime_lane_*' flow/ime_lane flow/common \
  scripts/check_floorplan.py Makefile)
for f in $eco_only; do
  if ! git ls-files --error-unmatch "$f" > /dev/null 2>&1; then
    echo "signoff: $f, named as read by the routed ECO stage only, is not a tracked file" | tee -a "$log"
    exit 1
  fi
done
if [ -z "$lane_rtl" ] || [ -z "$digest" ] || [ -z "$top_digest" ] || [ -z "$eco_digest" ] || [ -z "$lane_digest" ]; then
  echo "signoff: the inputs' digest could not be taken" | tee -a "$log"
  exit 1
fi
echo "signoff: $(date -u '+%Y-%m-%d %H:%M:%S') start, inputs $digest (build $top_digest, routed ECO $eco_digest, lane $lane_digest), $SIGNOFF_THREADS threads" | tee -a "$log"

ran=0
lane_signoff=
# stage NAME COMMAND...: a build stage; stops the script when it fails. A
# lane stage (lane-*) is stamped with the lane's digest, the routed ECO's
# stages (top-eco-*, top-final-eco-*, top-tap-report) with the build's
# (every input but the benches, models and sign-off configuration, which only
# the checks read), and the other top stages with the build's less the
# routed ECO's own scripts.
stage() {
  name=$1
  shift
  case $name in
    lane-*) stamp=$lane_digest ;;
    top-eco-*|top-final-eco-*|top-tap-report) stamp=$eco_digest ;;
    *) stamp=$top_digest ;;
  esac
  if [ "$ran" -eq 0 ] && [ "$(cat "$stamps/$name" 2>/dev/null)" = "$stamp" ]; then
    echo "signoff: $name done on these inputs, passed over" | tee -a "$log"
    return 0
  fi
  ran=1
  rm -f "$stamps/$name"
  start=$(date +%s)
  echo "signoff: $(date -u '+%H:%M:%S') $name: $*" | tee -a "$log"
  if ! "$@"; then
    echo "signoff: $name failed after $(( $(date +%s) - start )) s" | tee -a "$log"
    if [ -n "$lane_signoff" ] && kill -0 "$lane_signoff" 2> /dev/null; then
      echo "signoff: waiting for the lane's sign-off beside it to end" | tee -a "$log"
      wait "$lane_signoff"
    fi
    exit 1
  fi
  echo "$stamp" > "$stamps/$name"
  echo "signoff: $name done in $(( $(date +%s) - start )) s" | tee -a "$log"
}

# check NAME COMMAND...: a check; a failure is listed and the script goes on.
check() {
  name=$1
  shift
  if [ "$ran" -eq 0 ] && [ "$(cat "$stamps/$name" 2>/dev/null)" = "$digest" ]; then
    echo "signoff: $name passed on these inputs, passed over" | tee -a "$log"
    return 0
  fi
  rm -f "$stamps/$name"
  start=$(date +%s)
  echo "signoff: $(date -u '+%H:%M:%S') $name: $*" | tee -a "$log"
  if "$@"; then
    echo "$digest" > "$stamps/$name"
    echo "signoff: $name passed in $(( $(date +%s) - start )) s" | tee -a "$log"
  else
    echo "$name" >> "$failed_list"
    echo "signoff: $name FAILED after $(( $(date +%s) - start )) s" | tee -a "$log"
  fi
}

m() {
  # shellcheck disable=SC2086
  $SIGNOFF_MAKE "$@"
}

# LANE
stage lane-synth-floorplan m lane-synth lane-floorplan
stage lane-place m lane-place
stage lane-check m lane-check
stage lane-cts m lane-cts
stage lane-grt m lane-grt
stage lane-route m lane-route
stage lane-final m lane-final
stage lane-eco m lane-eco ECO_MODE=shift
stage lane-final-eco m lane-final
stage lane-abstract m lane-abstract LANE_VIEW_SOURCE=6_final

# The lane's sign-off reads the lane's own results only, so it runs beside
# the top's stages, on SIGNOFF_LANE_JOBS threads (4 unless given), and the
# checks below wait for it. The list of failed checks is cleared before it
# starts.
rm -f "$failed_list"
check signoff-ime_lane signoff run signoff/ime_lane.toml --out "$SIGNOFF_OUT/ime_lane" -j "${SIGNOFF_LANE_JOBS:-4}" &
lane_signoff=$!

# TOP
# The routed ECO stage reads parasitics extracted from the routing before it,
# so top-final runs before it and again after it, and the tap balance reads
# the lane's spread at the slow corner from make measure-lane.
stage top-synth-floorplan m top-synth top-floorplan
stage top-place m top-place
stage top-check m top-check
stage top-cts m top-cts
stage top-grt m top-grt
stage top-route m top-route
stage top-final m top-final
# shellcheck disable=SC2086
stage measure-lane-eco m measure-lane CORNER=slow $SIGNOFF_MEASURE
stage top-eco-1 m top-eco
stage top-final-eco-1 m top-final
stage top-eco-2 m top-eco
stage top-final-eco-2 m top-final
stage top-tap-report m top-tap-report

# SIGN-OFF AND CHECKS
# A failed top stage ends the script above, once the lane's sign-off beside
# it has ended.
if ! wait "$lane_signoff"; then
  echo "signoff-ime_lane" >> "$failed_list"
  echo "signoff: the lane's sign-off beside the top's stages ended abnormally" | tee -a "$log"
fi
check signoff-ime_top signoff run signoff/ime_top.toml --out "$SIGNOFF_OUT/ime_top" -j "$SIGNOFF_THREADS"
for corner in slow fast; do
  # shellcheck disable=SC2086
  check measure-lane-$corner m measure-lane CORNER=$corner $SIGNOFF_MEASURE
  # shellcheck disable=SC2086
  check measure-top-$corner m measure-top CORNER=$corner $SIGNOFF_MEASURE
  for mode in func shift; do
    # shellcheck disable=SC2086
    check flat-timing-$mode-$corner m flat-timing CORNER=$corner MODE=$mode $SIGNOFF_MEASURE
  done
done
check scan m scan-lane scan-top SCAN_STAGE=6_final
check four-state m four_state
check check-shift-inputs m check-shift-inputs STAGE=6_final
check spine-clearance m spine-clearance STAGE=6_final

echo "signoff: $(date -u '+%Y-%m-%d %H:%M:%S') end" | tee -a "$log"
if [ -s "$failed_list" ]; then
  echo "signoff: failed: $(tr '\n' ' ' < "$failed_list")" | tee -a "$log"
  exit 1
fi
echo "signoff: every stage and check passed" | tee -a "$log"
