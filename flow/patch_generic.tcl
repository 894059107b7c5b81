# Generic netlist for the patch: the flow's synthesis up to its mapping by ABC, so that the
# registers carry the flow's names and each cone is the RTL's logic before any timing choice.
# FC_RTLIL names the canonical RTLIL of the synthesis, FC_OUTPUT the netlist written.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(FC_RTLIL)
hierarchy -check -top $::env(DESIGN_NAME)

set synth_full_args [concat [env_var_or_empty SYNTH_ARGS] \
    "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"]
synth -flatten -run :fine {*}$synth_full_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_full_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
if { [env_var_exists_and_non_empty DFF_LIB_FILE] } {
  dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
} else {
  dfflibmap {*}$lib_args {*}$lib_dont_use_args
}
opt
setundef -zero
splitnets
opt_clean -purge
write_verilog -noexpr -noattr $::env(FC_OUTPUT)
