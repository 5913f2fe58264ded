#!/bin/sh
set -e
miter=$1
mutant=$2
expected=$3
shift 3
work=build/mutants/formal/$miter
copy=$work/patched/$mutant
patch_file=$PWD/tests/cases/mutants/$mutant.patch

# COPIES WITHOUT ASSERTIONS
# The wrappers' concurrent assertions are left to the testbench, and the formal front end
# does not take them.
rm -rf $copy
mkdir -p $copy/rtl
for source in $(sed -n 's#^+++ b/##p' $patch_file); do
    module=$(basename $source .sv)
    sed '/^ *assert property/d' $source > $work/$module.sv
    cp $work/$module.sv $copy/rtl/$module.sv
done
patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $copy -i $patch_file
for source in $(sed -n 's#^+++ b/##p' $patch_file); do
    module=$(basename $source .sv)
    sed "s/^module $module /module ${module}_mutant /" $copy/rtl/$module.sv > $copy/${module}_mutant.sv
    grep -q "^module ${module}_mutant " $copy/${module}_mutant.sv
    ! cmp -s $work/$module.sv $copy/rtl/$module.sv
done

# MITER TASKS
# A proof must close by induction. A control must fail on a compared output, never on a
# state invariant, a time-out or an unknown result.
status=0
for task in "$@"; do
    log=$work/$task.log
    result=0
    sby -f -d $work/$task tests/cases/mutants/${miter}_miter.sby $task > $log 2>&1 || result=$?
    grep -E 'summary: (Elapsed clock|successful|  failed)|DONE' $log || true
    case $expected in
        pass)
            if [ $result -eq 0 ] && grep -q 'successful proof by k-induction' $log; then
                echo "PASS: $task ($mutant) closes by induction"
                continue
            fi ;;
        fail)
            if [ $result -eq 2 ] && grep -Eq "failed assertion ${miter}_miter\.[a-z0-9_]+_equal " $log; then
                echo "PASS: $task ($mutant) is told apart"
                continue
            fi ;;
    esac
    echo "FAIL: $task on $mutant gave sby exit $result, expected $expected"
    status=1
done
exit $status
