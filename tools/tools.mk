# synthesis, place and route and equivalence
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

FLOW_HOOKS := tools/hooks
export FLOW_HOOKS

SYNTHESIZE = $(GATESYN) tools/synth.tcl
PNR = $(LAYPNR) -exit

# reference, netlist and job of the equivalence check, in the folder given; the reference is of the build's RTL
# unless other files are given
EQ_LIBS = $(addprefix --lib ,$(LIBERTY_RVT) $(LIBERTY_LVT) $(LIBERTY_SLVT) $(LIBERTY_MACROS))
# The frozen RTL reads past the end of some tables, which its job leaves free; the release's RTL defines them.
EQ_JOB = $(if $(filter rtl,$(RTL_DIR)),tools/eqcheck/job.yaml,tools/eqcheck/release_job.yaml)
eq_reference = $(GATESYN) ref --top wue -G N_TRACKERS=$(N_TRACKERS) $(EQ_LIBS) --remove-port scan_out \
  --findings $(1)/findings.txt -o $(1)/ref.v $(if $(2),$(2),$(RTL))
eq_netlist = EQ_NETLIST=$(1)/net.v $(LAYPNR) -exit tools/eqcheck/netlist.tcl
eq_run = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml

# simulation: file list, top, seed and include folder, in four states
POPPY ?= poppy
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) $(if $(4),+incdir+$(4))
simulate_netlist = $(call simulate,$(1),$(2),$(3),$(4)) -nospecify

# activity of one scope from a start time in simulator ticks, written as SAIF: the arguments of
# simulate_netlist, then the file, the scope and the start
simulate_activity = $(call simulate_netlist,$(1),$(2),$(3),$(4)) --activity $(5) --activity-scope $(6) --activity-from $(7)
