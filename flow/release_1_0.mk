# Release 1.0, laid out again from its commit's files: the base of release 1.1's ECO.
# Its final DEFs must be those of run final (flow/release_1_0.sha256).
RELEASE_1_0 := 2d8e9a4a75d5b97a789ad50d5a9293ab79ff05dd
BASE_DIR := $(BUILD)/release_1_0
BASE_BUILD := $(BASE_DIR)/src/build
BASE_SLICE_RESULTS := $(CURDIR)/$(BASE_BUILD)/filter_slice/flow/results/asap7/filter_slice/base
BASE_TOP_RESULTS := $(CURDIR)/$(BASE_BUILD)/snoop_filter/layout/results/asap7/snoop_filter/base
BASE_DONE := $(BASE_DIR)/layout.done

.PHONY: release-1.0
release-1.0: $(BASE_DONE)

$(BASE_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ -text "$(RELEASE_1_0)" flow/release_1_0.sha256

# the layout of both levels with the 1.0 make, then the DEFs against run final's
$(BASE_DONE): $(BASE_DIR)/inputs.sha
	rm -f $@
	@if [ ! -f $(BASE_DIR)/src/.commit ] || [ "$$(cat $(BASE_DIR)/src/.commit)" != $(RELEASE_1_0) ]; then \
		rm -rf $(BASE_DIR)/src && mkdir -p $(BASE_DIR)/src && \
		git archive $(RELEASE_1_0) | tar -x -C $(BASE_DIR)/src && \
		echo $(RELEASE_1_0) > $(BASE_DIR)/src/.commit; \
	fi
	$(MAKE) --no-print-directory -C $(BASE_DIR)/src layout THREADS=$(THREADS)
	cd $(BASE_DIR)/src && sha256sum -c $(CURDIR)/flow/release_1_0.sha256
	touch $@
