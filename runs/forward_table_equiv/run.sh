#!/bin/bash
# usage: runs/forward_table_equiv/run.sh [DEPTH] [SECONDS]
# bounded equivalence of the forwarding table before (commit 49aee33) and after its late data copy
# NEW_TABLE names another version of the current table, such as a broken one
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${CHECKS_BUILD:-build/checks}/forward_table_equiv
depth=${1:-40}
seconds=${2:-3600}
mkdir -p "$work"

# both tables without their own assertions, which free inputs would break
git show 49aee33:rtl/dir_forward_table.sv | sed 's/^module dir_forward_table/module dir_forward_table_old/; /^\s*assert (/d' >"$work/old.sv"
sed '/^\s*assert (/d' "${NEW_TABLE:-rtl/dir_forward_table.sv}" >"$work/new.sv"
cp runs/forward_table_equiv/{miter.sv,icg.sv,stepper.v,stepper_stub.sv} rtl/dir_pkg.sv rtl/dir_clock_gate.sv rtl/dir_ecc_encode.sv "$work/"

cat >"$work/bmc.sby" <<SBY
[options]
mode bmc
depth $depth
multiclock on
[engines]
smtbmc yices
[script]
read_slang -D FORMAL --top miter stepper_stub.sv dir_pkg.sv dir_ecc_encode.sv dir_clock_gate.sv icg.sv old.sv new.sv miter.sv
read_verilog -formal -overwrite stepper.v
prep -top miter
[files]
dir_pkg.sv
dir_clock_gate.sv
dir_ecc_encode.sv
icg.sv
old.sv
new.sv
miter.sv
stepper.v
stepper_stub.sv
SBY
cd "$work"
timeout "$seconds" sby -f bmc.sby
