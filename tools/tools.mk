# Tool commands and options for the project's make files. Nothing outside tools/ names them.

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
    $(foreach vt,$(FLOW_REGISTER_VTS),$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
comma := ,
empty :=
space := $(empty) $(empty)

# Synthesis: tools/synth.tcl TOP OUT SDC BLACKBOXES FILES.., with the design's macros
SYNTH_THREADS ?= 8
SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DEFINES='$(RTL_DEFINES)' $(SYNTH_GRADE) gatesyn tools/synth.tcl
SYNTH_INPUTS = tools/synth.tcl

# The 1 GHz grade bars RVT, which is about a fifth slower than LVT at SS, because every stage of
# the selector loop needs the faster cells there. It also maps at high effort.
SYNTH_GRADE_g1000 = SYNTH_DONT_USE="*_ASAP7_75t_R" SYNTH_EFFORT=high
# The power-recovered tile (GRADE=lp) maps with a price on power, replaying the port trace of the
# tile bench's workload, at the longest search, which gave both less area and less power than the
# default effort. Clock gating stays off, so that every register keeps its place on the tree and
# in the scan chains.
SYNTH_GRADE_lp = SYNTH_EFFORT=max SYNTH_POWER_VCD=$(TILE)/workload_ports.vcd SYNTH_POWER_WEIGHT=2
SYNTH_GRADE_INPUTS_lp = $(TILE)/workload_ports.vcd
SYNTH_GRADE = $(SYNTH_GRADE_$(GRADE))
SYNTH_GRADE_INPUTS = $(SYNTH_GRADE_INPUTS_$(GRADE))
# An SDC line that synthesis cannot run is only a warning there; the flow stops on it.
SYNTH_LOG_CHECK = ! grep -n 'SDC-00[0-9]'

# Place and route: runs one Tcl file and exits. Hooks with its own commands come from the grade's
# folder under tools/hooks, and the released grades have none. Those of the power-recovered tile
# replay the same port trace as its synthesis.
PNR_THREADS ?= 4
PNR_HOOKS = tools/hooks/$(or $(GRADE),release)
PNR_HOOK_FILES = $(wildcard $(PNR_HOOKS)/*.tcl)
PNR_HOOK_INPUTS_lp = $(TILE)/workload_ports.vcd
PNR_HOOK_INPUTS = $(PNR_HOOK_INPUTS_$(GRADE))
PNR = FLOW_HOOKS=$(PNR_HOOKS) laypnr -exit -no_splash -threads $(PNR_THREADS)
# $(call FLOW_RUN,script) runs one flow script
FLOW_RUN = $(PNR) $(1)
# A constraint whose object is missing is only a warning there; the flow stops on it.
PNR_LOG_CHECK = ! grep -n -E 'STA-03[0-9][0-9]\] .* not found'

# Pictures: the router draws none, so OpenROAD renders a DEF offscreen
LAYOUT_VIEW = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Simulation, four-state
SIM = poppy

EQUIV_JOB = tools/equiv_job.yaml

# Equivalence of a netlist with scan against its RTL: scan_en held at 0, scan_out left out of
# both sides. The checker refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down.
# $(call EQUIV_SETUP,top,rtl files,netlist,synthesis stages,folder,clocks,job,black boxes,control rule)
EQUIV_THREADS ?= 6
define EQUIV_SETUP
rm -rf $(5) && mkdir -p $(5)/in
gatesyn ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) $(addprefix --blackbox ,$(8)) --remove-port scan_out $(addprefix -D,$(RTL_DEFINES)) \
    --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -5 $(5)/ref.log; exit 1; }
python3 tools/drop_outputs.py $(3) $(5)/in/netlist.v scan_out
cp -r $(4) $(5)/in/stages
sed -e 's|@TOP@|$(1)|g' -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))|" \
    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))|" -e 's|@CONTROL_RULE@|$(9)|' \
    -e 's|^threads: .*|threads: $(EQUIV_THREADS)|' $(7) > $(5)/job.yaml
endef

# $(call EQUIV_RUN,top,rtl files,netlist,synthesis stages,folder,clocks)
define EQUIV_RUN
$(call EQUIV_SETUP,$(1),$(2),$(3),$(4),$(5),$(6),$(EQUIV_JOB))
cd $(5) && eqcheck --config job.yaml > equiv.log 2>&1 || { tail -5 equiv.log; exit 1; }
tail -1 $(5)/equiv.log
endef

# Final layout netlists: the job leaves out fill, decap and tap cells, and the checker's exit
# status is kept for EQUIV_VERDICT, which reads it with the log and the report and passes only a
# proof of every compare point. Several clocks need control rule off, which leaves glitches on
# clocks and resets unchecked.
# $(call EQUIV_FINAL_RUN,top,rtl files,netlist,synthesis stages,folder,clocks,black boxes)
EQUIV_FINAL_JOB = tools/equiv_job_final.yaml
EQUIV_FINAL_INPUTS = $(EQUIV_FINAL_JOB) tools/drop_outputs.py tools/equiv_verdict.py
define EQUIV_FINAL_RUN
$(call EQUIV_SETUP,$(1),$(2),$(3),$(4),$(5),$(6),$(EQUIV_FINAL_JOB),$(7),$(if $(word 2,$(6)),off,on))
cd $(5) && { eqcheck --config job.yaml > equiv.log 2>&1; echo $$? > exit_status; }
endef
EQUIV_VERDICT = python3 tools/equiv_verdict.py

# Four-state runs of the project's own benches, with the design's macros: registers and undriven
# inputs start unknown.
# $(call SIM_FOUR_STATE,bench top,files,cache folder,plusargs)
SIM_THREADS ?= 2
SIM_FOUR_STATE = $(SIM) sim --top $(1) --timescale 1ns/1ps --threads $(SIM_THREADS) \
    --build-threads $(SIM_THREADS) --cache $(3) --seed 1 $(addprefix -D,$(RTL_DEFINES)) $(2) $(4)
