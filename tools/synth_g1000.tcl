# Synthesis of the 1 GHz grade: the shared script at high effort, with LVT and SLVT cells only

# RVT is about a fifth slower than LVT at SS, and at 1 GHz every stage of the selector loop needs it
rename set_dont_use set_dont_use_shared
proc set_dont_use {cells} {
    set_dont_use_shared [concat $cells {*_ASAP7_75t_R}]
}

rename synthesize synthesize_shared
proc synthesize {args} {
    synthesize_shared -effort high {*}$args
}

source tools/synth.tcl
