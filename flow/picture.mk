# Floorplan picture for the README
FLOORPLAN_IMAGE_DB ?= $(BUILD)/5_place.odb

.PHONY: floorplan-image
floorplan-image: $(FLOORPLAN_IMAGE_DB)
	@mkdir -p $(LOGS)
	$(OPENROAD) -python -no_splash -threads 1 -exit flow/floorplan_image.py $(FLOORPLAN_IMAGE_DB) doc/floorplan.png 2>&1 | tee $(LOGS)/floorplan_image.log; test $${PIPESTATUS[0]} -eq 0
