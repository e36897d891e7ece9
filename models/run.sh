#!/bin/sh
# Check the glyph cache models: the design must pass, each recorded counterexample must come back
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/models}
mkdir -p "$out"

for tool in rumur gcc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
        exit 1
    fi
done

failures=0
runs=0

# check NAME MODEL THREADS EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or a pattern (grep -E) of the error message the run must stop on.
check() {
    name=$1
    model=$2
    threads=$3
    expect=$4
    shift 4
    runs=$((runs + 1))

    source="$out/$name.m"
    cp "$here/$model" "$source"
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $key: [0-9]*;" "$source"; then
            echo "FAIL $name: no constant $key in $model"
            failures=$((failures + 1))
            return
        fi
        sed -i "s/^  $key: [0-9]*;/  $key: $value;/" "$source"
    done

    rm -f "$out/$name" "$out/$name.c" "$out/$name.log"
    if ! rumur --threads "$threads" --colour off --pack-state off \
            --set-capacity 1073741824 --deadlock-detection stuck \
            --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
        echo "FAIL $name: rumur could not translate the model (see $out/$name.rumur.log)"
        failures=$((failures + 1))
        return
    fi
    if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
        echo "FAIL $name: verifier did not compile (see $out/$name.gcc.log)"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout 300 "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$out/$name.log" | tail -n 1)

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: no answer within 300 s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            echo "pass $name: $states, $seconds s"
        else
            echo "FAIL $name: expected no error (see $out/$name.log)"
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && grep -q "error(s) found" "$out/$name.log" \
                && grep -qE "$expect" "$out/$name.log"; then
            echo "pass $name: found \"$expect\", $states, $seconds s"
        else
            echo "FAIL $name: expected \"$expect\" (see $out/$name.log)"
            failures=$((failures + 1))
        fi
    fi
}

# protocol
check protocol cache_protocol.m 8 pass
check protocol_progress cache_protocol.m 8 pass DATA=0 PROGRESS=1
check protocol_unexpected_completion cache_protocol.m 1 \
    "completion for a slot with no render outstanding" CANCEL=0
check protocol_number_wrap cache_protocol.m 1 \
    "a valid slot holds the current tile of its key" CANCEL=0 STRICT=0 IN_ORDER=1 NUMS=16 OWNERSHIP=0
check protocol_render_order cache_protocol.m 1 \
    "a valid slot holds the current tile of its key" CANCEL=0 STRICT=0 NUMS=16

# lookup pipeline
check pipeline lookup_pipeline.m 8 pass
check pipeline_progress lookup_pipeline.m 8 pass DATA=0 PROGRESS=1
check pipeline_no_forwarding lookup_pipeline.m 1 \
    "a pending slot has exactly one render|a slot has a render outstanding exactly" FORWARD=0
check pipeline_flush_misses_write_back lookup_pipeline.m 1 \
    "no entry outlives a later flush or invalidation" KILL_WRITE_BACK=0
check pipeline_completion_misses_write_back lookup_pipeline.m 1 \
    "a pending slot has exactly one render for its number and key" DONE_WRITE_BACK=0
check pipeline_number_wrap lookup_pipeline.m 1 \
    "a pending slot has exactly one render for its number and key" CANCEL=0
check pipeline_queue_overrun lookup_pipeline.m 1 \
    "index out of range" FULL_COUNTS_PUSH=0

echo "$((runs - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
