# ============================================================================
# netlist_sim.mk : simulator for the gate netlist checks
# ============================================================================

# Four-state from X, zero delay: the cells' specify blocks are left out
NETLIST_SIM      = poppy sim -nospecify --threads 1 --seed 1
