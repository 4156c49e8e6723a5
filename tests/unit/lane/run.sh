#!/bin/sh
# Lane unit tests. Usage: tests/unit/lane/run.sh [seed ...]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/lane
mkdir -p "$build"

seeds=${*:-1}
failed=0

for seed in $seeds; do
    vectors=$build/seed$seed
    mkdir -p "$vectors"
    python3 "$root/tests/unit/lane/gen_lane_vectors.py" --seed "$seed" --out "$vectors"
    read cycles ycount redcount < "$vectors/sizes.txt"

    iverilog -g2005 -Wall -o "$vectors/tb_smi_lane" \
        -P tb_smi_lane.CYCLES="$cycles" -P tb_smi_lane.Y_COUNT="$ycount" -P tb_smi_lane.RED_COUNT="$redcount" \
        "$root/tests/unit/lane/tb_smi_lane.v" \
        "$root/rtl/smi_lane.v" "$root/rtl/smi_lane_window.v" "$root/rtl/smi_lane_cmul.v"

    (cd "$vectors" && vvp -n tb_smi_lane) | tee "$vectors/sim.log"
    grep -q '^PASS' "$vectors/sim.log" || failed=1
done

# complex multiplier, first seed only
cmul=$build/cmul
mkdir -p "$cmul"
set -- $seeds
iverilog -g2005 -Wall -o "$cmul/tb_smi_lane_cmul" -P tb_smi_lane_cmul.COUNT=20000 -P tb_smi_lane_cmul.SEED="$1" \
    "$root/tests/unit/lane/tb_smi_lane_cmul.v" "$root/rtl/smi_lane_cmul.v"
vvp -n "$cmul/tb_smi_lane_cmul" | tee "$cmul/sim.log"
grep -q '^PASS' "$cmul/sim.log" || failed=1

exit $failed
