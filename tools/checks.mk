# ============================================================================
# checks.mk : poppy commands of the project checks
# ============================================================================

# $(call simulate,FILE_LIST,TOP,PLUSARGS) runs a bench in four states, and
# simulate_netlist does the same with the kit's cell models untimed.
simulate         = poppy sim -f $(1) --top $(2) --seed 1 $(3)
simulate_netlist = poppy sim -f $(1) --top $(2) --seed 1 -nospecify $(3)
