# Arbiter proofs: case B (no grant of a busy context), case A (loans) and
# the RTL's own assertions in task safety; the fairness and progress bounds
# in task fairness; everything to a fixed depth from reset in task bounded
[options]
mode bmc
depth 40

[engines]
abc bmc3

[script]
read_slang vhub_pkg.sv vhub_arbiter.sv arbiter_props.sv --top arbiter_props -G FAIRNESS=1
prep -top arbiter_props

[files]
../../rtl/vhub_pkg.sv
../../rtl/vhub_arbiter.sv
arbiter_props.sv
