export SYNTH_HIERARCHICAL = 0

# No FSM recoding: the read source of the core registers, an enum with no
# reset, was recoded one-hot (source[1] to source[3]), and the sign-off
# comparison with the RTL then matched 17 registers of the register file to
# none (top-14)
export SYNTH_ARGS = -noabc -nofsm
