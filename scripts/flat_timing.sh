#!/bin/bash
# Flat timing sessions of xpmc_top, one for each mode and corner (make flat-timing)

set -u
out=$FLAT_OUT
report=$out/flat_timing.rpt
mkdir -p "$out"
rm -f "$report"

die() {
  echo "flat-timing: $*" >&2
  echo "FLAT verdict FAIL $*" >> "$report"
  exit 1
}

need() {
  for file in "$@"; do
    test -s "$file" || die "missing input $file"
  done
}

command -v sta > /dev/null || die "sta is not on the path"
need $FLAT_SDC_FUNC $FLAT_SDC_SHIFT $FLAT_LIBERTY_SLOW $FLAT_LIBERTY_FAST

# Estimated parasitics
# Each level's netlist and SPEF come from a scratch session on its database.
if [ "$FLAT_PARASITICS" = estimated ]; then
  command -v openroad > /dev/null || die "openroad is not on the path"
  need "$FLAT_TOP_ODB" "$FLAT_PARTITION_ODB"
  mkdir -p "$out/estimated"
  for level in top partition; do
    if [ $level = top ]; then odb=$FLAT_TOP_ODB; estimate=$FLAT_TOP_ESTIMATE; name=xpmc_top
    else odb=$FLAT_PARTITION_ODB; estimate=$FLAT_PARTITION_ESTIMATE; name=xpmc_subcarrier; fi
    log=$out/estimated/$name.log
    FLAT_ODB=$odb FLAT_ESTIMATE=$estimate FLAT_LIBERTY="$FLAT_LIBERTY_SLOW" \
    FLAT_NETLIST=$out/estimated/$name.v FLAT_SPEF=$out/estimated/$name.spef \
    timeout 1800 openroad -no_init -no_splash -exit -threads "$FLAT_THREADS" scripts/flat_estimate.tcl > "$log" 2>&1 \
      || die "estimate of $odb failed, see $log"
    grep -q "^flat_estimate: done" "$log" || die "estimate of $odb did not finish, see $log"
    echo "flat-timing: $estimate parasitics of $odb"
  done
  FLAT_TOP_NETLIST=$out/estimated/xpmc_top.v FLAT_TOP_SPEF=$out/estimated/xpmc_top.spef
  FLAT_PARTITION_NETLIST=$out/estimated/xpmc_subcarrier.v FLAT_PARTITION_SPEF=$out/estimated/xpmc_subcarrier.spef
elif [ "$FLAT_PARASITICS" != spef ]; then
  die "FLAT_PARASITICS must be spef or estimated, not $FLAT_PARASITICS"
fi
need "$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_PARTITION_NETLIST" "$FLAT_PARTITION_SPEF"

{
  echo "Flat timing of xpmc_top, $FLAT_PARASITICS parasitics"
  for file in "$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_PARTITION_NETLIST" "$FLAT_PARTITION_SPEF"; do
    echo "input $file $(date -u -r "$file" '+%Y-%m-%d %H:%M')"
  done
  [ "$FLAT_PARASITICS" = estimated ] && echo "input $FLAT_TOP_ODB $FLAT_PARTITION_ODB"
} > "$report"

# Shift-mode libraries
# With scan_en held at 1, OpenSTA passes no rising clock edge through the kit's
# clock gates (see scripts/flat_icg_liberty.awk), so shift mode reads run-time
# copies of the sequential libraries without that arc condition.
shift_liberty() {
  local corner=$1 lib copy
  mkdir -p "$out/liberty/$corner"
  for lib in $2; do
    case $(basename "$lib") in
      *_SEQ_*)
        copy=$out/liberty/$corner/$(basename "$lib" .gz)
        zcat -f "$lib" > "$copy.kit" && awk -f scripts/flat_icg_liberty.awk "$copy.kit" > "$copy" \
          || die "no clock gate condition removed from $lib"
        rm -f "$copy.kit"
        echo "$copy" ;;
      *) echo "$lib" ;;
    esac
  done
}

# One session for each mode and corner
# With several corners in one session, clock latencies mix the corners.
status=0
for mode in $FLAT_MODES; do
  for corner in $FLAT_CORNERS; do
    case $mode in
      func) sdc=$FLAT_SDC_FUNC ;;
      shift) sdc=$FLAT_SDC_SHIFT ;;
      *) die "unknown mode $mode" ;;
    esac
    case $corner in
      slow) liberty=$FLAT_LIBERTY_SLOW ;;
      fast) liberty=$FLAT_LIBERTY_FAST ;;
      *) die "unknown corner $corner" ;;
    esac
    if [ $mode = shift ]; then
      liberty=$(shift_liberty $corner "$liberty") || exit 1
    fi
    session=$out/${mode}_$corner
    rm -rf "$session"
    mkdir -p "$session"
    log=$session/session.log
    echo "flat-timing: $mode $corner, log in $log"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_LIBERTY="$liberty" FLAT_OUT=$session \
    FLAT_PATHS=$FLAT_PATHS FLAT_TOP_NETLIST=$FLAT_TOP_NETLIST FLAT_TOP_SPEF=$FLAT_TOP_SPEF \
    FLAT_PARTITION_NETLIST=$FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF=$FLAT_PARTITION_SPEF \
    timeout 3600 sta -no_init -no_splash -threads "$FLAT_THREADS" -exit scripts/flat_timing.tcl > "$log" 2>&1
    rc=$?
    grep "^FLAT " "$log" | tee -a "$report"

    # The kit's Liberty files repeat one known warning (1212); any other warning or error fails the session.
    if grep -v "^Warning 1212: " "$log" | grep -E -q "^(Warning|Error)|\[(WARNING|ERROR)"; then
      grep -v "^Warning 1212: " "$log" | grep -E "^(Warning|Error)|\[(WARNING|ERROR)" | head -5
      echo "FLAT $mode $corner fail warnings or errors in $log" | tee -a "$report"
      status=1
    fi
    if [ $rc -ne 0 ] || ! grep -q "^FLAT $mode $corner verdict PASS$" "$log"; then
      grep -q "^FLAT $mode $corner verdict " "$log" || echo "FLAT $mode $corner fail session ended with status $rc" | tee -a "$report"
      status=1
    fi
  done
done

if [ $status -ne 0 ]; then
  echo "FLAT verdict FAIL" | tee -a "$report"
  exit 1
fi
echo "FLAT verdict PASS" | tee -a "$report"
