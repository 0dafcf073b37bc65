[tasks]
proof
broken

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --ignore-assertions icg_cell.sv rcs_icg.sv rcs_reset_sync.sv rcs_sync2.sv rcs_ahb.sv rcs_dispatch.sv table_path.sv --top table_path
hierarchy -top table_path
proc
flatten
opt_clean
rename table_path gold
copy gold gate

# MUTANT
# The sign-off draw's mutant: 'tbl_req & !tbl_done' stuck at 1 in tbl_abort,
# so that the abort follows the synchronized hclk run flag alone. The wire
# name comes from the elaboration, so the script first checks that it is the
# output of that expression. The broken task sticks the whole abort term at 1
# instead, which must fail.
cd gate
select -assert-count 1 w:$338y %ci1:+[Y] a:src=rcs_ahb.sv:431.20-431.39 %i
proof: connect -set $338y 1'b1
select -assert-count 1 w:$340y %ci1:+[Y] a:src=rcs_ahb.sv:431.20-431.56 %i
broken: connect -set $340y 1'b1
opt_clean
cd ..

# MITER
read_verilog -sv -formal table_abort_miter.sv
hierarchy -top table_abort_miter
proc
flatten
setundef -zero -init

[files]
icg_cell.sv
table_path.sv
table_abort_miter.sv
../rtl/rcs_icg.sv
../rtl/rcs_reset_sync.sv
../rtl/rcs_sync2.sv
../rtl/rcs_ahb.sv
../rtl/rcs_dispatch.sv
