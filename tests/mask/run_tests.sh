#!/bin/bash
# ==============================================================================
# run_tests.sh : mask report on known changes
# ==============================================================================

python=${MASK_PYTHON:-${PYTHON_EXE:-/opt/eda/bin/python3}}
folder=${MASK_DIR:-build/mask}
base=${MASK_BASE:-build/ipe/13_final.gds}
revision=${MASK_REVISION:-build/eco/5_final.gds}
held="Metal5 TopMetal1 Via4 TopVia1"
misses=0
mkdir -p $folder || exit 1

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
$python tests/mask/move_cell.py $base $folder/moved.gds || exit 1
$python tests/mask/add_shape.py $base $folder/metal2.gds --layer 10/0 || exit 1
$python tests/mask/add_shape.py $base $folder/metal5.gds --layer 67/0 || exit 1
$python tests/mask/add_shape.py $base $folder/unknown.gds --layer 235/0 || exit 1
$python tests/mask/add_shape.py $base $folder/library.gds --layer 10/0 --size 0.2 --cell sg13g2_inv_1 || exit 1
$python tests/mask/rename_cell.py $base $folder/renamed.gds || exit 1
head -c 40000000 $base > $folder/truncated.gds

# A box in a library cell counts once for every placement of the cell.
placements=$($python -c "
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell('sg13g2_inv_1')
print(sum(inst.size() for inst in layout.top_cell().each_inst() if inst.cell_index == cell.cell_index()))
" $base) || exit 1

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# Arguments: name, expected exit status, patterns the report must hold
# (separated by ';;'), then the report's own arguments.
check() {
    local name=$1 expected=$2 pattern=$3
    shift 3
    local started=$SECONDS
    $python flow/mask_report.py "$@" --report $folder/$name.txt > $folder/$name.log 2>&1
    local status=$?
    local verdict="pass"
    [ $status -eq $expected ] || verdict="MISS"
    while read -r line; do
        grep -Eq -- "$line" $folder/$name.txt || verdict="MISS"
    done <<< "${pattern//;;/$'\n'}"
    [ $verdict = pass ] || misses=$((misses + 1))
    printf "%-10s %-4s exit %d (expected %d) %4d s  %s\n" $name $verdict $status $expected \
        $((SECONDS - started)) "$(tail -n 1 $folder/$name.txt)"
}

check same      0 '^MASK REPORT PASS: no layer changed'                  $base $base --held "$held"
check moved     1 '^Activ\.drawing +1/0 +front-end ;;^ +removed +sg13g2_inv_1 ;;^ +added +sg13g2_inv_1 ' \
                  $base $folder/moved.gds --held "$held"
check metal2    0 '^Metal2\.drawing +10/0 +free +[0-9]+ +[0-9]+ +0 +1$;;^MASK REPORT PASS: .*Metal2' $base $folder/metal2.gds --held "$held"
check library   0 "^Metal2\\.drawing +10/0 +free +[0-9]+ +[0-9]+ +0 +$placements\$;;changed sg13g2_inv_1" \
                  $base $folder/library.gds --held "$held"
check renamed   0 '^MASK REPORT PASS: no layer changed;;renamed VIA_Via2_YX,' $base $folder/renamed.gds --held "$held"
check revision  1 '^MASK REPORT FAIL: front-end layers changed'          $base $revision --held "$held"
check metal5    1 '^Metal5\.drawing +67/0 +held +[0-9]+ +[0-9]+ +0 +1$'   $base $folder/metal5.gds --held "$held"
check unknown   1 '^unknown +235/0 +front-end '                          $base $folder/unknown.gds --held "$held"
check missing   2 '^MASK REPORT ERROR: .* not found'                     $base $folder/absent.gds --held "$held"
check truncated 2 '^MASK REPORT ERROR: .* unreadable'                    $base $folder/truncated.gds --held "$held"
check heldname  2 '^MASK REPORT ERROR: held layers Metal6'               $base $base --held "Metal6 TopMetal1"

echo "mask report tests: $misses missed"
[ $misses -eq 0 ]
