# ============================================================================
# equiv.mk : eqcheck of the last netlist against the RTL
# ============================================================================

EQUIV_NETLIST ?= build/flow/final.v
EQUIV_SYNTH   ?= build/flow/synth.v
EQUIV_STAGES  ?= build/flow/stages
EQUIV_THREADS ?= 3
EQUIV_WALL    ?= 600
EQUIV_REMOVED := scan_out

# The checker refuses paths through a symbolic link, and build/ is one
EQUIV_RUN      = $(shell readlink -f build)/equiv/run
EQUIV_LIB_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQUIV_LIBS     = $(EQUIV_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(EQUIV_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(EQUIV_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(EQUIV_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# Allow the checker's own budget and a few minutes to read and write
EQUIV_CHECK    = timeout $$(($(EQUIV_WALL) + 300)) eqcheck --config

.PHONY: equiv

# ---------------------------------------------------------------- equivalence
# Two proofs that chain: the RTL against the synthesized netlist, guided by
# the stages of that synthesis, then the synthesized netlist against the last
# one. Both hold scan_en low and leave out the scan outputs, which the RTL ties.
equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH)
	rm -rf $(EQUIV_RUN)
	mkdir -p $(EQUIV_RUN)/in
	gatesyn ref --top ceq $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_RUN)/in/ref.findings -o $(EQUIV_RUN)/in/ref.v $(RTL) \
	  > $(EQUIV_RUN)/ref.log 2>&1 || (tail -20 $(EQUIV_RUN)/ref.log; exit 1)
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) python3 tools/equiv_job.py \
	  $(EQUIV_RUN) $(EQUIV_SYNTH) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_LIBS) \
	  $(addprefix --remove ,$(EQUIV_REMOVED))
	cd $(EQUIV_RUN) && $(EQUIV_CHECK) rtl.yaml > rtl.log 2>&1 \
	  || (grep -v 'search is at work' rtl.log | tail -8; exit 1)
	@grep -h 'Verdict' $(EQUIV_RUN)/rtl.log
	cd $(EQUIV_RUN) && $(EQUIV_CHECK) layout.yaml > layout.log 2>&1 \
	  || (grep -v 'search is at work' layout.log | tail -8; exit 1)
	@grep -h 'Verdict' $(EQUIV_RUN)/layout.log
