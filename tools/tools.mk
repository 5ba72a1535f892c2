# Tool command lines

SYNTHESIS_PARTITION = gatesyn tools/synth_page_decoder.tcl
SYNTHESIS_TOP = gatesyn tools/synth_decode_cluster.tcl
LAYOUT = laypnr -exit -no_splash -threads 8
SIMULATION = poppy sim
EQUIVALENCE = tools/equivalence.sh
LOG_GATE = tools/log_gate.sh

# Summary line of a synthesis log: cells, registers, area and the estimated slack
SYNTHESIS_SUMMARY = grep -E 'FLOW-040'

# Tools that the flow needs on PATH
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: tool-check
tool-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "tools: $$tool is missing"; exit 1; }; \
	done
	@echo "tools: $(TOOL_COMMANDS) found"
