[tasks]
proof
broken

[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions icg_box.sv regfile_box.sv rcs_icg.sv rcs_regfile.sv rcs_rob.sv rcs_egress.sv rob_egress.sv --top rob_egress
hierarchy -top rob_egress
proc
flatten
opt_clean
rename rob_egress gold

chformal -remove gold/*
copy gold gate
chformal -remove gate/*

# MUTANT
# The sign-off draw's mutant: the low register file's read enable stuck at 1.
# The broken task sticks it at 0 instead, which must fail on an output or a
# flop, so it drops the two read checks that would fail first.
cd gate
proof: connect -set u_rob.read_low 1'b1
broken: connect -set u_rob.read_low 1'b0
opt_clean
cd ..

# ORDER STORE PORTS
expose gold/w:eg_valid gate/w:eg_valid
expose -evert -sep __ gold/c:u_rob.u_rob_*.u_macro gate/c:u_rob.u_rob_*.u_macro
cd gold
rename u_rob.u_rob_lo.u_macro__ren_in low_re
rename u_rob.u_rob_lo.u_macro__raddr_in low_raddr
rename u_rob.u_rob_lo.u_macro__wen_in low_we
rename u_rob.u_rob_lo.u_macro__waddr_in low_waddr
rename u_rob.u_rob_lo.u_macro__wdata_in low_wdata
rename u_rob.u_rob_lo.u_macro__rdata_out low_rdata
rename u_rob.u_rob_hi.u_macro__ren_in high_re
rename u_rob.u_rob_hi.u_macro__raddr_in high_raddr
rename u_rob.u_rob_hi.u_macro__wen_in high_we
rename u_rob.u_rob_hi.u_macro__waddr_in high_waddr
rename u_rob.u_rob_hi.u_macro__wdata_in high_wdata
rename u_rob.u_rob_hi.u_macro__rdata_out high_rdata
cd gate
rename u_rob.u_rob_lo.u_macro__ren_in low_re
rename u_rob.u_rob_lo.u_macro__raddr_in low_raddr
rename u_rob.u_rob_lo.u_macro__wen_in low_we
rename u_rob.u_rob_lo.u_macro__waddr_in low_waddr
rename u_rob.u_rob_lo.u_macro__wdata_in low_wdata
rename u_rob.u_rob_lo.u_macro__rdata_out low_rdata
rename u_rob.u_rob_hi.u_macro__ren_in high_re
rename u_rob.u_rob_hi.u_macro__raddr_in high_raddr
rename u_rob.u_rob_hi.u_macro__wen_in high_we
rename u_rob.u_rob_hi.u_macro__waddr_in high_waddr
rename u_rob.u_rob_hi.u_macro__wdata_in high_wdata
rename u_rob.u_rob_hi.u_macro__rdata_out high_rdata
cd ..

# MITER
read_verilog -sv -formal rob_read_low_miter.sv
broken: chparam -set STUCK 0 rob_read_low_miter
hierarchy -top rob_read_low_miter
proc
flatten
opt_clean

# CLOCK GATES
write_rtlil gated.il
exec -expect-return 0 -- python3 clock_enable.py gated.il enabled.il
design -reset
read_rtlil enabled.il
hierarchy -top rob_read_low_miter
setundef -zero -init

# INDUCTION
write_rtlil unpaired.il
exec -expect-return 0 -- python3 pair_flops.py unpaired.il paired.il rob_read_low_miter
design -reset
read_rtlil paired.il
hierarchy -top rob_read_low_miter
broken: chformal -remove c:a_low_offer c:a_high_alike

[files]
icg_box.sv
clock_enable.py
pair_flops.py
regfile_box.sv
rob_egress.sv
rob_read_low_miter.sv
../rtl/rcs_icg.sv
../rtl/rcs_regfile.sv
../rtl/rcs_rob.sv
../rtl/rcs_egress.sv
