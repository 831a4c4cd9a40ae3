# ============================================================================
# reference.mk  Release 1.2 layout rebuilt from its own commit
# ============================================================================
# Release 1.2 was built by ECO stages on the 1.0 and 1.1 layouts, with
# the sources of that time. Its commit is checked out under the build
# folder and built there by its own Makefile, so that the frozen check and the
# comparison of the hand-off views have the 1.2 layout to start from.

REFERENCE_COMMIT      := 004d98515c883239617b4b96499b2b0e1863c3a5
REFERENCE_DIR         := $(BUILD_DIR)/reference
REFERENCE_SRC         := $(REFERENCE_DIR)/src
REFERENCE_DEF         := $(REFERENCE_SRC)/build/spares/route/$(TOP).final.def
REFERENCE_HANDOFF_DIR := $(REFERENCE_SRC)/build/spares/handoff

# The frozen check reads the outline and pins alone, so the thread count
# of this build is free.
REFERENCE_THREADS ?= 6

# Variables that this Makefile exports and the old one would take over
REFERENCE_CLEAN_ENV := env -u RTL_FILES -u BUILD_DIR -u SYNTH_DIR -u NETLIST \
                       -u MAKEFLAGS -u MFLAGS -u MAKELEVEL

.PHONY: reference reference-handoff

reference: $(REFERENCE_DEF)

reference-handoff: $(REFERENCE_DEF)
	cd $(REFERENCE_SRC) && $(REFERENCE_CLEAN_ENV) $(MAKE) --no-print-directory THREADS=$(REFERENCE_THREADS) spares-handoff

# A checkout of its own, so that the hand-off manifest can read its commit
$(REFERENCE_SRC)/commit.txt:
	rm -rf $(REFERENCE_SRC)
	git clone --quiet --shared --no-checkout . $(REFERENCE_SRC)
	git -C $(REFERENCE_SRC) checkout --quiet --detach $(REFERENCE_COMMIT)
	mkdir -p $(REFERENCE_SRC)/build
	echo $(REFERENCE_COMMIT) > $@

$(REFERENCE_DEF): $(REFERENCE_SRC)/commit.txt
	cd $(REFERENCE_SRC) && $(REFERENCE_CLEAN_ENV) $(MAKE) --no-print-directory THREADS=$(REFERENCE_THREADS) \
	    build/spares/route/$(TOP).final.def
	@md5sum $@ | sed 's/^/reference: release 1.2 final DEF md5 /'
