#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
model_dir="$root/model"
build="$root/build/model"
threads=4
time_limit=300

# optional prefix of the run names to make, for example pipe
filter="${1:-}"

if ! command -v rumur >/dev/null 2>&1; then
    echo "model: rumur is not installed (Debian package rumur)" >&2
    exit 2
fi
if ! command -v cc >/dev/null 2>&1; then
    echo "model: no C compiler (cc) found" >&2
    exit 2
fi
mkdir -p "$build"

# Sizes of the pipeline drain check, which proves a liveness property and
# is too slow at the full sizes.
pipe_drain="CHECK_DRAIN=true RING_LINES=2 MAX_LEN=2 WQ_DEPTH=3 HOLD_MARGIN=2"

# RUNS: name, model, expected result, constant overrides.
# Expected "pass", or a text that the failing run must print.
runs=(
    "pipe|reasm_pipe|pass|"
    "pipe_drain|reasm_pipe|pass|$pipe_drain"
    "pipe_fault1|reasm_pipe|invariant \"remaining count lost\" failed|FAULT=1"
    "pipe_fault2|reasm_pipe|invariant \"remaining count lost\" failed|FAULT=2"
    "pipe_fault3|reasm_pipe|invariant \"remaining count lost\" failed|FAULT=3"
    "pipe_fault4|reasm_pipe|read ended twice|FAULT=4"
    "pipe_fault5|reasm_pipe|late completion counted against a live read|FAULT=5"
    "pipe_fault6|reasm_pipe|write queue overflow|FAULT=6"
    "pipe_fault7|reasm_pipe|invariant \"tag leaked\" failed|FAULT=7"
    "pipe_fault8|reasm_pipe|ring write after its line was read out|FAULT=8"
    "pipe_fault9|reasm_pipe|liveness property \"every read ends and every tag returns\" violated|FAULT=9 $pipe_drain"
    "pipe_fault10|reasm_pipe|ring write after its line was read out|FAULT=10"
    "pipe_fault11|reasm_pipe|ring write after its line was read out|FAULT=11"
    "pipe_fault12|reasm_pipe|ring write after its line was read out|FAULT=12"
)
# The message model's second configuration, for credits and the deadlock case,
# and a third with two host writes and two host reads for the gearbox's mark.
msg_credit="READS=3 HOST_READS=1 DMA_WRITES=1 HOST_WRITES=1 ERRORS=false"
msg_host_writes="READS=2 HOST_READS=2 DMA_WRITES=0 HOST_WRITES=2 ERRORS=false"
# The deadlock without read command credit needs a fourth read, because the
# assembler's read queue holds one granted read beside the command queue.
msg_deadlock="READS=4 HOST_READS=1 DMA_WRITES=0 HOST_WRITES=0 ERRORS=false"
runs+=(
    "msg|tag_ring_msg|pass|"
    "msg_credit|tag_ring_msg|pass|$msg_credit"
    "msg_host_writes|tag_ring_msg|pass|$msg_host_writes"
    "msg_fault1|tag_ring_msg|deadlock|FAULT=1 $msg_deadlock"
    "msg_fault2|tag_ring_msg|read data passed an earlier host write|FAULT=2"
    "msg_fault3|tag_ring_msg|completion passed an earlier DMA write|FAULT=3 $msg_credit"
    "msg_fault4|tag_ring_msg|completion for a tag with no open read|FAULT=4"
    "msg_fault5|tag_ring_msg|read data out of request order|FAULT=5"
    "msg_fault6|tag_ring_msg|host read on fab_m without fab_m_np_credit|FAULT=6 $msg_credit"
    "msg_fault7|tag_ring_msg|read data sent before all of its completions|FAULT=7"
    "msg_fault8|tag_ring_msg|read data passed an earlier host write|FAULT=8 $msg_host_writes"
    "msg_fault9|tag_ring_msg|read data passed an earlier host write|FAULT=9 $msg_host_writes"
    "msg_fault10|tag_ring_msg|invariant \"ring overfilled\" failed|FAULT=10"
    "msg_fault11|tag_ring_msg|invariant \"read ended while its MRd waits in the read queue\" failed|FAULT=11"
)

# Write a copy of the model with the given constants replaced, and fail if
# any of them is not declared exactly once.
make_variant() {
    local source="$1" target="$2"
    shift 2
    cp "$source" "$target"
    local setting name value
    for setting in "$@"; do
        name="${setting%%=*}"
        value="${setting#*=}"
        if [[ "$(grep -c "^  $name : [^;]*;" "$target")" != 1 ]]; then
            echo "model: constant $name not found once in $source" >&2
            return 1
        fi
        sed -i "s/^  $name : [^;]*;/  $name : $value;/" "$target"
    done
}

failures=0
summary=()
for entry in "${runs[@]}"; do
    IFS='|' read -r name model expect settings <<<"$entry"
    if [[ -n "$filter" && "$name" != "$filter"* ]]; then
        continue
    fi

    source="$model_dir/$model.m"
    base="$build/$name"
    # shellcheck disable=SC2086
    if ! make_variant "$source" "$base.m" $settings; then
        summary+=("$name: FAIL (bad constant override)")
        failures=$((failures + 1))
        continue
    fi

    # A planted fault runs on one thread, so that its trace is a shortest one.
    run_threads=$threads
    if [[ "$expect" != pass ]]; then
        run_threads=1
    fi
    # The message model ends in a state whose only rule leaves it unchanged,
    # so only a state with no rule at all counts as a deadlock.
    deadlock=stuttering
    if [[ "$model" == tag_ring_msg ]]; then
        deadlock=stuck
    fi
    if ! rumur --threads "$run_threads" --colour off --deadlock-detection "$deadlock" \
            --output "$base.c" "$base.m" >"$base.gen.log" 2>&1; then
        cat "$base.gen.log" >&2
        summary+=("$name: FAIL (rumur could not translate $model.m)")
        failures=$((failures + 1))
        continue
    fi
    if ! cc -O2 -mcx16 -o "$base" "$base.c" -lpthread >"$base.cc.log" 2>&1; then
        cat "$base.cc.log" >&2
        summary+=("$name: FAIL (compile error)")
        failures=$((failures + 1))
        continue
    fi

    start=$(date +%s)
    set +e
    timeout "$time_limit" "$base" >"$base.log" 2>&1
    status=$?
    set -e
    elapsed=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$base.log" | tail -1)
    detail="${states:-?} states, ${elapsed} s"

    if [[ $status == 124 ]]; then
        summary+=("$name: FAIL (time-out after ${time_limit} s)")
        failures=$((failures + 1))
    elif [[ "$expect" == pass ]]; then
        if [[ $status == 0 ]] && grep -q "No error found" "$base.log"; then
            summary+=("$name: pass ($detail)")
        else
            summary+=("$name: FAIL (error found, see $base.log)")
            failures=$((failures + 1))
        fi
    else
        if [[ $status != 0 ]] && grep -qF "$expect" "$base.log"; then
            summary+=("$name: fails as planted ($expect; $detail)")
            if [[ "$model" == reasm_pipe ]]; then
                python3 "$model_dir/decode_trace.py" "$base.m" "$base.log" >"$base.trace.txt"
            fi
        else
            summary+=("$name: FAIL (planted fault not caught as '$expect', see $base.log)")
            failures=$((failures + 1))
        fi
    fi
    echo "${summary[-1]}"
done

echo
echo "MODEL SUMMARY"
printf '%s\n' "${summary[@]}"
if [[ ${#summary[@]} == 0 ]]; then
    echo "model: no run matches '$filter'" >&2
    exit 1
fi
if [[ $failures != 0 ]]; then
    echo "model: $failures run(s) failed" >&2
    exit 1
fi
