.PHONY: equivalence-core def-core-place

CORE_RESULTS := $(or $(B),build)/core/results/asap7/core/base
LAYPNR := laypnr -no_init -no_splash -threads 4 -exit

# EQUIVALENCE OF THE PLACED CORE
# The netlist is taken after global placement, once the chains are stitched.
# Tap cells have no function and no Liberty entry, so they are left out.
EQCHECK_CORE := $(or $(B),build)/eqcheck/core

equivalence-core: $(CORE_RESULTS)/3_place.odb
	mkdir -p $(EQCHECK_CORE)
	$(LAYPNR) <(printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' \
	  $< $(EQCHECK_CORE)/place.v) > $(EQCHECK_CORE)/write_netlist.log
	tools/eqcheck/core.sh $(EQCHECK_CORE) $(EQCHECK_CORE)/place.v $(or $(B),build)/core/synth/stages

# DEF FOR THE EARLY SIGN-OFF
# The flow writes 6_final.def itself.
def-core-place: $(CORE_RESULTS)/3_place.def

$(CORE_RESULTS)/3_place.def: $(CORE_RESULTS)/3_place.odb
	$(LAYPNR) <(printf 'read_db %s\nwrite_def %s\n' $< $@)

# FOUR-STATE RESET CHECK
xcheck:
	tools/xcheck.sh build/xcheck
