# Release 1.1, laid out again from its commit's files: release 1.0 rebuilt from its own commit,
# the scripted ECO of the update guard on its routed slice, and its routed top finished with the
# ECO'd slice. Its final DEFs must be those of run r12 (flow/release_1_1.sha256).
RELEASE_1_1 := e2eb698b02f15b9d86e462debe368a1ff0d5803b
R11_DIR := $(BUILD)/release_1_1
R11_DONE := $(R11_DIR)/layout.done

.PHONY: release-1.1
release-1.1: $(R11_DONE)
	cd $(R11_DIR)/src && sha256sum -c $(CURDIR)/flow/release_1_1.sha256

$(R11_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ -text "$(RELEASE_1_1) $(THREADS)"

# 1.1's layout finishes its top with slice views written from the slice's sign-off extraction,
# so the slice's extraction runs between (the sign-off command's slack item alone, which writes
# it, and whose partial run ends with a status of its own; the views' step then fails on a missing
# extraction; the top's final DEF does not depend on the views)
# Its rebuild of release 1.0 is this checkout's (make release-1.0), linked into its build folder,
# since the archive has no history to take 1.0 from.
$(R11_DONE): $(R11_DIR)/inputs.sha $(BASE_DONE)
	rm -f $@
	@if [ ! -f $(R11_DIR)/src/.commit ] || [ "$$(cat $(R11_DIR)/src/.commit)" != $(RELEASE_1_1) ]; then \
		rm -rf $(R11_DIR)/src && mkdir -p $(R11_DIR)/src && \
		git archive $(RELEASE_1_1) | tar -x -C $(R11_DIR)/src && \
		echo $(RELEASE_1_1) > $(R11_DIR)/src/.commit; \
	fi
	mkdir -p $(R11_DIR)/src/build
	rm -rf $(R11_DIR)/src/build/release_1_0 && ln -s $(CURDIR)/$(BASE_DIR) $(R11_DIR)/src/build/release_1_0
	$(MAKE) --no-print-directory -C $(R11_DIR)/src layout-slice THREADS=$(THREADS)
	-$(MAKE) --no-print-directory -C $(R11_DIR)/src signoff-slice SIGNOFF_THREADS=$(THREADS) \
		SIGNOFF_FLAGS="--only slack" SIGNOFF_OUT=build/signoff
	$(MAKE) --no-print-directory -C $(R11_DIR)/src layout THREADS=$(THREADS)
	touch $@
