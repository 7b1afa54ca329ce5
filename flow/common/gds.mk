# GDS LAYERS
# The GDS merge reads the platform's KLayout technology, which draws the
# DEF's placement blockages on a layer of their own that no mask uses and
# that can reach beyond the outline. A run-time copy of that technology in the
# build folder turns them off, so that the flow's GDS, the one sign-off reads
# and the one handed over are one file with the kit's layers only.
# Set KIT_LYT before including this file.
PLATFORM_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(KIT_LYT): $(PLATFORM_LYT) flow/common/gds.mk
	mkdir -p $(dir $@)
	sed 's|<produce-placement-blockages>true</produce-placement-blockages>|<produce-placement-blockages>false</produce-placement-blockages>|' \
	  $(PLATFORM_LYT) > $@.new
	grep -q '<produce-placement-blockages>false</produce-placement-blockages>' $@.new
	mv $@.new $@
