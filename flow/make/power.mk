POWER_TABLE ?= build/signoff/power/instances.tsv
POWER_BEFORE ?=

.PHONY: duty power-breakdown decap-capacitance

# share of the workload's cycles in which each clock gate is open, with the registers it clocks in the netlist
duty: $(B)/synth.v
	python3 flow/enable_duty.py --netlist $(B)/synth.v --threads $(THREADS)

# POWER_BEFORE names an earlier table to show beside this one
power-breakdown:
	python3 flow/power_breakdown.py $(POWER_TABLE) $(if $(POWER_BEFORE),--compare $(POWER_BEFORE))

# capacitance of the kit's decap cells from an ngspice ac run at the typical corner
decap-capacitance:
	python3 flow/decap_capacitance.py
