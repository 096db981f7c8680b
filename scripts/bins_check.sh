#!/bin/sh
# Usage: scripts/bins_check.sh SOURCE_DIR LOG_DIR
# SOURCE_DIR holds rtl/. The clock gate and the macros are black boxes from
# the kit's Liberty. The RTL must elaborate at 16 and 32
# bins and stop at 24, where NUM_BINS/4 is no power of two.
set -u
sources=$1
logs=$2
mkdir -p "$logs"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$sources/rtl/#g")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
cells="$lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib"
for file in $files $cells; do
    test -f "$file" || { echo "BINS CHECK FAIL no $file"; exit 1; }
done

status=0
for bins in 16 24 32; do
    log=$logs/bins_$bins.log
    if yosys -p "read_liberty -lib $cells; read_slang -G NUM_BINS=$bins --top fafe_csp $files" > "$log" 2>&1; then
        result=elaborated
    elif grep -q 'Design elaboration failed' "$log"; then
        result=stopped
    else
        echo "BINS CHECK FAIL NUM_BINS=$bins: yosys failed for another reason, see $log"
        exit 1
    fi
    expected=elaborated
    [ "$bins" = 24 ] && expected=stopped
    reason=$(grep -m 1 'error:' "$log" | sed 's/^.*error: //')
    echo "BINS $bins $result${reason:+: $reason}"
    if [ "$result" != "$expected" ]; then
        echo "BINS CHECK FAIL NUM_BINS=$bins $result, expected $expected"
        status=1
    elif [ "$bins" = 24 ] && ! grep -q 'must be a power of two' "$log"; then
        echo "BINS CHECK FAIL NUM_BINS=24 stopped for another reason"
        status=1
    fi
done
[ $status -eq 0 ] && echo "BINS CHECK PASS"
exit $status
