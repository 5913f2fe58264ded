#!/bin/sh
set -e
mutant=$1
expected=$2
work=build/mutants/formal/$mutant

# MUTATED COPY
rm -rf $work
mkdir -p $work/rtl
cp rtl/svd_results.sv $work/rtl/svd_results.sv
patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $work -i "$PWD/tests/cases/mutants/$mutant.patch"
sed 's/^module svd_results (/module svd_results_mutant (/' $work/rtl/svd_results.sv > $work/svd_results_mutant.sv
grep -q '^module svd_results_mutant (' $work/svd_results_mutant.sv

# MITER
status=0
sby -d $work/sby tests/cases/mutants/results_miter.sby $mutant > $work/sby.log 2>&1 || status=$?
grep -E 'summary: (Elapsed clock|engine|successful|  failed)|DONE' $work/sby.log || true

# VERDICT
# A survivor must be proved. A control must fail its BMC on a compared output, not on a
# state invariant or from a time-out.
case $expected in
    pass)
        if [ $status -eq 0 ] && grep -q 'successful proof by k-induction' $work/sby.log; then
            echo "PASS: $mutant changes no output"
            exit 0
        fi ;;
    fail)
        if [ $status -eq 2 ] && grep -Eq 'failed assertion results_miter\.[a-z_]+_equal ' $work/sby.log; then
            echo "PASS: $mutant is told apart"
            exit 0
        fi ;;
esac
echo "FAIL: $mutant gave sby exit $status, expected $expected"
exit 1
