#!/bin/bash
set -uo pipefail
good=$1 work=$2
here=$(dirname "$0")
check="python3 $here/../../../flow/base_layers.py"

rm -rf "$work"
python3 "$here/make_cases.py" "$good" "$work" || exit 1
failed=0

# GOOD STREAM
# Its digest twice, and its XOR against itself, which must pass.
$check digest "$good" --summary "$work/good_digest.txt" > "$work/good_digest.log" 2>&1
first=$(awk '/^BASE LAYERS DIGEST [0-9a-f]+$/ {print $4}' "$work/good_digest.log")
$check digest "$good" > "$work/good_digest_again.log" 2>&1
second=$(awk '/^BASE LAYERS DIGEST [0-9a-f]+$/ {print $4}' "$work/good_digest_again.log")
if [ -z "$first" ] || [ "$first" != "$second" ]; then
    echo "base_layers_bad: the good stream's digest did not repeat ('$first', '$second')"; failed=1
fi
if ! $check xor "$good" "$good" > "$work/good_xor.log" 2>&1; then
    echo "base_layers_bad: the good stream's XOR against itself failed"; tail -3 "$work/good_xor.log"; failed=1
fi

# COPIES
# A changed copy must fail both the XOR and the digest, with a difference on the layer that it
# changed; a copy with only metal added, or renamed and reordered, must pass both.
while IFS=$'\t' read -r name outcome layer; do
    $check xor "$good" "$work/$name.gds" --report "$work/$name.xor.txt" > "$work/$name.xor.log" 2>&1
    xor_status=$?
    $check digest "$work/$name.gds" --expect "$first" > "$work/$name.digest.log" 2>&1
    digest_status=$?
    verdict=$(grep -h '^BASE LAYERS XOR' "$work/$name.xor.log" | head -1)
    if [ "$outcome" = differ ]; then
        differing=$(awk -v layer="$layer" '$1 == layer {print $4}' "$work/$name.xor.log")
        if [ "$xor_status" -ne 1 ] || ! grep -q '^BASE LAYERS XOR FAIL: [0-9]* pieces differ' "$work/$name.xor.log"; then
            echo "base_layers_bad: $name passed the XOR"; failed=1
        elif [ -z "$differing" ] || [ "$differing" -eq 0 ]; then
            echo "base_layers_bad: $name failed the XOR, but not on $layer"; failed=1
        elif [ "$digest_status" -ne 1 ] || ! grep -q '^BASE LAYERS DIGEST FAIL: [0-9a-f]* is not' "$work/$name.digest.log"; then
            echo "base_layers_bad: $name kept the good digest"; failed=1
        else
            echo "base_layers_bad: $name fails as it must, $differing pieces on $layer: $verdict"
        fi
    else
        if [ "$xor_status" -ne 0 ] || ! grep -q '^BASE LAYERS XOR PASS' "$work/$name.xor.log"; then
            echo "base_layers_bad: $name failed the XOR"; tail -3 "$work/$name.xor.log"; failed=1
        elif [ "$digest_status" -ne 0 ]; then
            echo "base_layers_bad: $name changed the digest"; tail -1 "$work/$name.digest.log"; failed=1
        else
            echo "base_layers_bad: $name passes as it must: $verdict"
        fi
    fi
done < "$work/expect.txt"

# MISSING STREAM
for command in "xor $good $work/missing.gds" "digest $work/missing.gds"; do
    if $check $command > "$work/missing.log" 2>&1 || ! grep -q 'FAIL: no stream' "$work/missing.log"; then
        echo "base_layers_bad: '${command%% *}' on a missing stream did not fail"; failed=1
    fi
done

[ $failed -eq 0 ] && echo "base_layers_bad: PASS, good digest $first" || echo "base_layers_bad: FAIL"
exit $failed
