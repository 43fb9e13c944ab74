# Arbiter proofs: case B (no grant of a busy context), case A (loans) and
# the RTL's own assertions in task safety; the progress bound and the
# fairness bound in their own tasks; the fairness bound kept through ready
# writes in task fairness_writes, and the cost of voided grants in task
# voids; everything to a fixed depth from reset in task bounded
[tasks]
safety
progress
fairness
fairness_writes
voids
bounded

[options]
safety: mode prove
progress: mode prove
fairness: mode prove
fairness: depth 4
fairness: timeout 1800
fairness_writes: mode prove
fairness_writes: depth 4
fairness_writes: timeout 1800
voids: mode prove
bounded: mode bmc
bounded: depth 40

# The fairness bound is proven by k-induction on the step assertions of
# arbiter_props.sv. abc pdr did not converge on it in 30 minutes.
[engines]
safety: abc pdr
progress: abc pdr
fairness: smtbmc yices
fairness_writes: smtbmc yices
voids: abc pdr
bounded: abc bmc3

[script]
safety: read_slang vhub_pkg.sv vhub_arbiter.sv arbiter_props.sv --top arbiter_props -G FAIRNESS=0
progress: read_slang vhub_pkg.sv vhub_arbiter.sv arbiter_props.sv --top arbiter_props -G PROGRESS=1
fairness: read_slang vhub_pkg.sv vhub_arbiter.sv arbiter_props.sv --top arbiter_props -G FAIRNESS=1
fairness_writes: read_slang vhub_pkg.sv vhub_arbiter.sv arbiter_props.sv --top arbiter_props -G FAIRNESS=1 -G WRITES=1
voids: read_slang vhub_pkg.sv vhub_arbiter.sv arbiter_props.sv --top arbiter_props -G VOIDS=1
bounded: read_slang vhub_pkg.sv vhub_arbiter.sv arbiter_props.sv --top arbiter_props -G FAIRNESS=1 -G PROGRESS=1 -G WRITES=1 -G VOIDS=1
prep -top arbiter_props

[files]
../../rtl/vhub_pkg.sv
../../rtl/vhub_arbiter.sv
arbiter_props.sv
