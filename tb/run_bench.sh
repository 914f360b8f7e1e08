#!/usr/bin/env bash
# Laager-BIE testbench runs
set -uo pipefail

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}
DESIGN_JSON=${DESIGN_JSON:-design.json}
OUT=$BUILD/tb
THREADS=${THREADS:-4}
PERIOD_NS=1.25

# Tracker depths other than the design's are built in a folder of their own, with rtl/
# left as it is.
BI_DEPTH=${BI_DEPTH:-}
HOST_DEPTH=${HOST_DEPTH:-}
BUILD_OPTIONS=""
OVERRIDES=""
SUFFIX=""
if [ -n "$BI_DEPTH" ]; then
  SUFFIX="${SUFFIX}_bi$BI_DEPTH"
  BUILD_OPTIONS="$BUILD_OPTIONS -GBI_DEPTH=$BI_DEPTH"
  OVERRIDES="$OVERRIDES, .BI_DEPTH(BI_DEPTH)"
fi
if [ -n "$HOST_DEPTH" ]; then
  SUFFIX="${SUFFIX}_host$HOST_DEPTH"
  BUILD_OPTIONS="$BUILD_OPTIONS -GHOST_DEPTH=$HOST_DEPTH"
  OVERRIDES="$OVERRIDES, .HOST_DEPTH(HOST_DEPTH)"
fi
OVERRIDES=${OVERRIDES#, }

# Random initial values need +verilator+rand+reset+2 at run time as well, because the
# build option alone still starts every variable at zero.
X_INITIAL=${X_INITIAL:-}
SEED_INIT=${SEED_INIT:-1}
RUN_OPTIONS=""
if [ -n "$X_INITIAL" ]; then
  SUFFIX="${SUFFIX}_x$X_INITIAL"
  BUILD_OPTIONS="$BUILD_OPTIONS --x-initial $X_INITIAL"
  if [ "$X_INITIAL" = "unique" ]; then
    RUN_OPTIONS="+verilator+rand+reset+2 +verilator+seed+$SEED_INIT"
  fi
fi
if [ -n "$SUFFIX" ]; then
  OUT=$BUILD/tb$SUFFIX
fi

if [ ! -f "$DESIGN_JSON" ]; then
  echo "run_bench: $DESIGN_JSON not found"
  exit 2
fi

# read sources and runs from the design description
read_json() {
  python3 -c "import json,sys; d=json.load(open('$DESIGN_JSON')); print($1)"
}
RTL_FILES=$(read_json "' '.join(d['files'])") || exit 2
BENCH_FILES=$(read_json "' '.join(d['bench']['files'])") || exit 2
BENCH_TOP=$(read_json "d['bench']['top']") || exit 2
mapfile -t RUNS < <(read_json "'\n'.join(d['bench']['plusargs'])")

# runs given on the command line replace the list
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi
if [ ${#RUNS[@]} -eq 0 ]; then
  echo "run_bench: no runs listed"
  exit 2
fi

# macro models and the kit's clock gate cell
MODELS=$(ls rtl/models/*.sv 2>/dev/null)
CELLS=""
if grep -q ICGx1_ASAP7_75t_R $RTL_FILES; then
  CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  if [ ! -f "$CELLS" ]; then
    echo "run_bench: kit cell model $CELLS not found"
    exit 2
  fi
fi

mkdir -p "$OUT"

# The committed bench keeps the design's own parameters, as sign-off requires, so a depth
# run builds from a copy whose design instance takes the bench's depths.
if [ -n "$OVERRIDES" ]; then
  COPY_FILES=""
  for file in $BENCH_FILES; do
    if grep -q '^  laager_bie dut (\.\*);$' "$file"; then
      sed "s/^  laager_bie dut (\.\*);\$/  laager_bie #($OVERRIDES) dut (.*);/" "$file" > "$OUT/$(basename "$file")"
      file=$OUT/$(basename "$file")
      echo "run_bench: design instance in $file takes $OVERRIDES"
    fi
    COPY_FILES="$COPY_FILES $file"
  done
  if ! grep -qF "laager_bie #($OVERRIDES) dut" $COPY_FILES; then
    echo "run_bench: no design instance found to set $OVERRIDES"
    exit 2
  fi
  BENCH_FILES=$COPY_FILES
fi

# build once
echo "run_bench: building $BENCH_TOP${BUILD_OPTIONS:+ with$BUILD_OPTIONS} in $OUT"
[ -n "$RUN_OPTIONS" ] && echo "run_bench: every run starts from random initial values, $RUN_OPTIONS"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style $BUILD_OPTIONS \
    --top-module "$BENCH_TOP" -Mdir "$OUT/obj" $RTL_FILES $MODELS $CELLS $BENCH_FILES > "$OUT/build.log" 2>&1; then
  tail -20 "$OUT/build.log"
  echo "run_bench: build failed, see $OUT/build.log"
  exit 1
fi

# run every entry
passed=0
failed=0
for args in "${RUNS[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$OUT/run_${name//[^A-Za-z0-9_=,]/_}${RUN_OPTIONS:+_init$SEED_INIT}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$OUT/obj/V$BENCH_TOP" $args $RUN_OPTIONS +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    passed=$((passed + 1))
    printf '%-28s PASS %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6.1f s (exit %d, %s)\n' "$name" "$seconds" "$status" "$log"
    grep -m 5 -E 'ERROR|%Error' "$log"
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
