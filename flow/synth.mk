export SYNTH_HDL_FRONTEND = slang

# no full-adder map and no generic ABC pass, so that ABC maps the adders and multipliers for delay
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
