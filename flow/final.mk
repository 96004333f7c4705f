FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
SEALED_GDS = $(FLOW_RESULTS)/6_final_sealed.gds

# seal ring and fill
# The kit's PCell library loads only with its technology (klayout -n sg13g2)
# and with PDK and KLAYOUT_PATH set.
.PHONY: gds-finish
gds-finish: $(SEALED_GDS)

$(SEALED_GDS): $(FINAL_GDS) $(FLOW_DIR)/scripts/gds_finish.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -rd input_gds=$< -rd output_gds=$(@:.gds=.partial.gds) \
	  -r $(FLOW_DIR)/scripts/gds_finish.py
	mv $(@:.gds=.partial.gds) $@
