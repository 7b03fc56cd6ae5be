# ==========================================================================
# eco.mk
# Patched copy and synthesis of the late change
# ==========================================================================

ECO_BUILD     ?= $(FLOW_ROOT)/build/eco
ECO_RTL_PATCH ?= $(FLOW_ROOT)/eco/rtl.patch
ECO_TB_PATCH  ?= $(FLOW_ROOT)/eco/tb.patch
ECO_THREADS   ?= 2

ECO_RELATIVE  := $(patsubst $(FLOW_ROOT)/%,%,$(ECO_BUILD))
ECO_DIGESTS   := $(ECO_BUILD)/digests
ECO_TB_FILES  := $(sort $(shell cd $(FLOW_ROOT) && find tb -type f))

.PHONY: eco-rtl

# --------------------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------------------

eco-rtl: $(ECO_BUILD)/design.json
	@if [ -f $(ECO_TB_PATCH) ]; then \
	  echo "eco: $(ECO_RELATIVE)/rtl and $(ECO_RELATIVE)/tb patched, $(ECO_RELATIVE)/design.json names them"; \
	else \
	  echo "eco: $(patsubst $(FLOW_ROOT)/%,%,$(ECO_TB_PATCH)) absent, so the bench copy is skipped and $(ECO_RELATIVE)/design.json names tb/"; \
	  echo "eco: $(ECO_RELATIVE)/rtl patched"; \
	fi

# As in the flow, a step is redone when the content of its inputs changes,
# and each digest file is rewritten only when its digest differs.
define eco_digest
$(ECO_DIGESTS)/$(1).sha256: FORCE
	@mkdir -p $(ECO_DIGESTS)
	@cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# An absent bench patch drops out of the list, so its arrival changes the digest
$(eval $(call eco_digest,rtl,$(FLOW_RTL) $(ECO_RTL_PATCH)))
$(eval $(call eco_digest,tb,$(addprefix $(FLOW_ROOT)/,$(ECO_TB_FILES)) $(wildcard $(ECO_TB_PATCH))))
$(eval $(call eco_digest,design,$(FLOW_ROOT)/design.json))

# Each patch is applied to a fresh copy without fuzz, and may touch only its
# own folder. With --forward, a hunk that looks already applied fails rather
# than being reversed.
ECO_PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

$(ECO_BUILD)/rtl.done: $(ECO_DIGESTS)/rtl.sha256
	rm -rf $@ $(ECO_BUILD)/rtl $(ECO_BUILD)/stage
	@if grep '^+++ ' $(ECO_RTL_PATCH) | grep -v '^+++ b/rtl/'; then \
	  echo "eco: $(ECO_RTL_PATCH) touches files outside rtl/"; exit 1; \
	fi
	mkdir -p $(ECO_BUILD)/stage
	cp -r $(FLOW_ROOT)/rtl $(ECO_BUILD)/stage/rtl
	$(ECO_PATCH) -d $(ECO_BUILD)/stage -i $(ECO_RTL_PATCH)
	mv $(ECO_BUILD)/stage/rtl $(ECO_BUILD)/rtl
	rm -rf $(ECO_BUILD)/stage
	touch $@

$(ECO_BUILD)/tb.done: $(ECO_DIGESTS)/tb.sha256
	rm -rf $@ $(ECO_BUILD)/tb $(ECO_BUILD)/stage
	@if [ -f $(ECO_TB_PATCH) ]; then \
	  if grep '^+++ ' $(ECO_TB_PATCH) | grep -v '^+++ b/tb/'; then \
	    echo "eco: $(ECO_TB_PATCH) touches files outside tb/"; exit 1; \
	  fi; \
	  echo "eco: bench copy patched with $(ECO_TB_PATCH)"; \
	  mkdir -p $(ECO_BUILD)/stage && \
	  cp -r $(FLOW_ROOT)/tb $(ECO_BUILD)/stage/tb && \
	  $(ECO_PATCH) -d $(ECO_BUILD)/stage -i $(ECO_TB_PATCH) && \
	  mv $(ECO_BUILD)/stage/tb $(ECO_BUILD)/tb && \
	  rm -rf $(ECO_BUILD)/stage; \
	fi
	touch $@

# Design file of the patched copy: the frozen one with rtl/ and, once the
# bench is patched, tb/ moved under the copy
$(ECO_BUILD)/design.json: $(ECO_BUILD)/rtl.done $(ECO_BUILD)/tb.done $(ECO_DIGESTS)/design.sha256
	@moves="-e s#\"rtl/#\"$(ECO_RELATIVE)/rtl/#"; \
	if [ -d $(ECO_BUILD)/tb ]; then moves="$$moves -e s#\"tb/#\"$(ECO_RELATIVE)/tb/#"; fi; \
	sed $$moves $(FLOW_ROOT)/design.json > $@.new
	@cd $(FLOW_ROOT) && $(PYTHON) -c 'import json, os, sys; \
	  design = json.load(open(sys.argv[1])); \
	  files = design["files"] + design["bench"]["files"]; \
	  missing = [name for name in files if not os.path.isfile(name)]; \
	  moved = [name for name in design["files"] if name.startswith(sys.argv[2] + "/rtl/")]; \
	  sys.exit("eco: missing " + " ".join(missing) if missing else \
	           None if len(moved) == len(design["files"]) else "eco: RTL left outside the copy")' \
	  $@.new $(ECO_RELATIVE)
	mv -f $@.new $@
