# Hand-off of each stepping

HANDOFF := build/handoff
HANDOFF_LEVELS := a0 b0

# Each stepping's routed design, extraction and sign-off run
HANDOFF_DB_a0 := $(RESULTS)/6_final.odb
HANDOFF_DB_b0 := $(ECO_WORK)/results/asap7/itp/eco_b/6_final.odb
HANDOFF_SIGNOFF_a0 := build/signoff/itp
HANDOFF_SIGNOFF_b0 := build/signoff/itp_eco_b
HANDOFF_NAME_a0 := itp
HANDOFF_NAME_b0 := itp_eco_b

.PHONY: handoff handoff-a0 handoff-b0

handoff: handoff-a0 handoff-b0
	@echo "handoff: $(HANDOFF_LEVELS) written to $(HANDOFF)"

# Write one stepping's views, each corner's timing model in a session of its
# own, then copy its sign-off report and list every file's checksum. The
# sign-off run of the level must have ended, since its extraction gives
# the SPEF of each corner.
handoff-a0 handoff-b0: handoff-%:
	@echo "handoff: stepping $*"
	test -f $(HANDOFF_DB_$*)
	test -f $(HANDOFF_SIGNOFF_$*)/report.json
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	for corner in slow fast; do \
		spef=$(HANDOFF_SIGNOFF_$*)/parasitics/$$(test $$corner = slow && echo SS || echo FF).spef; \
		test -f "$$spef" || { echo "handoff: no $$corner SPEF at $$spef"; exit 1; }; \
		cp $$spef $(HANDOFF)/$*/itp_$$corner.spef; \
		ITP_ROUTED=$(abspath $(HANDOFF_DB_$*)) ITP_SPEF=$(abspath $$spef) ITP_VIEWS=$(abspath $(HANDOFF)/$*) \
			$(ORFS_BACKEND) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
			RUN_LOG_NAME_STEM=handoff_$*_$$corner || exit 1; \
	done
	cp $(HANDOFF_DB_$*) $(HANDOFF)/$*/itp.odb
	cp $(basename $(HANDOFF_DB_$*)).gds $(HANDOFF)/$*/itp.gds
	cp constraints/itp.func.sdc constraints/itp.shift.sdc $(HANDOFF)/$*/
	ITP_DB=$(abspath $(HANDOFF_DB_$*)) ITP_PIN_ORDER=$(abspath $(HANDOFF)/$*/itp_pins.csv) \
		openroad -no_splash -threads 1 -exit flow/pin_order.tcl
	mkdir -p $(HANDOFF)/$*/signoff
	cp $(HANDOFF_SIGNOFF_$*)/report.json $(HANDOFF)/$*/signoff/
	grep -E '^(name|$(HANDOFF_NAME_$*)),' runs/signoff.csv > $(HANDOFF)/$*/signoff/signoff.csv || \
		{ echo "handoff: no record of $(HANDOFF_NAME_$*) in runs/signoff.csv"; exit 1; }
	cd $(HANDOFF)/$* && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/$*/MANIFEST.sha256) files in $(HANDOFF)/$*"
