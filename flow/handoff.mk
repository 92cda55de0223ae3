# Hand-off views for chip integration

# The views are written from the levels' final databases as they stand, so
# that make does not redo a layout here: run make layout views first, and
# make revision-b-layout for revision B. Each revision has a folder of its own
# with one folder for each level, and the top of a revision reads its
# partitions' timing views from beside its own.
HANDOFF_THREADS ?= 2
handoff_root := $(BUILD)/handoff

# Arguments: revision, level, folder of the level's final database.
define handoff_level
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2):
	@mkdir -p $(handoff_root)/$(1)/logs
	@echo "== handoff $(1) $(2)"
	LEVEL=$(2) THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(3)/final.odb HANDOFF_SPEF=$(3)/final.spef \
	  HANDOFF_DIR=$(handoff_root)/$(1)/$(2) \
	  openroad -threads $(HANDOFF_THREADS) -no_init -exit flow/scripts/handoff.tcl \
	  2>&1 | tee $(handoff_root)/$(1)/logs/$(2).log
endef

# every level of a revision, partitions first
# A level whose checks miss still leaves its views, so the next level runs,
# and the revision fails at the end.
define handoff_revision
.PHONY: handoff-$(1)
handoff-$(1):
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory handoff-$(1)-$$$$level || status=1; \
	done; \
	exit $$$$status
endef

# revision A
$(foreach level,$(LEVELS),$(eval $(call handoff_level,revision_a,$(level),$(BUILD)/$(level))))
$(eval $(call handoff_revision,revision_a))

# revision B
# Only the group changes. The packetizer is revision A's database. The top's
# layout is revision A's too, with its final stage run again in revision B's
# build root (make revision-b-top), so that its stream holds the revised
# group, and it is timed again with the revision B group views beside it.
handoff_revision_b_source = $(if $(filter upw_packetizer,$(1)),$(BUILD)/$(1),$(BUILD)/revision_b/$(1))
$(foreach level,$(LEVELS),$(eval $(call handoff_level,revision_b,$(level),$(call handoff_revision_b_source,$(level)))))
$(eval $(call handoff_revision,revision_b))

# Revision B runs even when revision A fails, and either failure fails the target.
.PHONY: handoff
handoff:
	@status=0; \
	$(MAKE) --no-print-directory handoff-revision_a || status=1; \
	$(MAKE) --no-print-directory handoff-revision_b || status=1; \
	exit $$status
