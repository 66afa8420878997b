# Hoorn-DMP hand-off package

.PHONY: handoff

# Copy the committed views and the manifest from the views just built
handoff: $(VIEWS_MANIFEST)
	@mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_FILES)) $(VIEWS_MANIFEST) $(HANDOFF_DIR)/
	@echo "handoff: $(words $(HANDOFF_FILES)) views and the manifest copied to $(HANDOFF_DIR)/"

# Build the views before the sign-off command compares the committed ones with them
signoff: $(VIEWS_MANIFEST)

