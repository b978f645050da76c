# RELEASE CHECKSUMS AND MASK LIST
# A metal-only change on a release must start from the release's own base layers, and not from a
# rebuild that happens to differ. The release's checksums are committed: both final DEFs, and each
# layer of the merged top GDS as a digest of its shapes. The change checks its start against them,
# and the mask list compares two GDS layer by layer only after the old one has passed the same
# check. The release run writes its file with RELEASE_CHECKSUMS set to the release's name.
RELEASE_CHECKSUMS ?= eco/release_1.4.checksums
RELEASE_DEFS = $(BUILD)/che_branch/final.def $(BUILD)/che_top/final.def
RELEASE_GDS = $(BUILD)/che_top/final.gds
MASK_OLD ?= $(RELEASE_GDS)
MASK_NEW ?=
# Via4 and Metal5 are only ever added together, since no new wire reaches Metal5 through a frozen Via4.
MASK_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
MASK_REPORT = $(CHECK_DIR)/mask_list.rpt
CHECKSUMS_CHECK = $(PYTHON_EXE) scripts/release_checksums.py check $(RELEASE_CHECKSUMS)
MASK_LIST = $(PYTHON_EXE) scripts/mask_list.py --checksums $(RELEASE_CHECKSUMS) --layer-names $(LAYER_NAMES)

.PHONY: release-checksums check-release-start mask-list check-masks-tools check-masks-bad
release-checksums:
	@$(call need,$(RELEASE_DEFS) $(RELEASE_GDS) $(LAYER_NAMES))
	@mkdir -p $(dir $(RELEASE_CHECKSUMS))
	@$(PYTHON_EXE) scripts/release_checksums.py write $(RELEASE_CHECKSUMS) --def $(RELEASE_DEFS) \
	  --gds $(RELEASE_GDS) --layer-names $(LAYER_NAMES)

check-release-start:
	@$(call need,$(RELEASE_CHECKSUMS) $(RELEASE_DEFS) $(RELEASE_GDS) $(LAYER_NAMES))
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/release_start.log; \
	  $(CHECKSUMS_CHECK) --def $(RELEASE_DEFS) --gds $(RELEASE_GDS) --layer-names $(LAYER_NAMES) > $$log 2>&1; \
	  status=$$?; grep DIFFERENT $$log; $(call verdict,release-start,$$log,^CHECKSUMS ,$$status)

mask-list:
	@test -n "$(MASK_NEW)" || { echo "mask-list: no MASK_NEW, the merged top GDS of the change, given FAIL"; exit 1; }
	@$(call need,$(RELEASE_CHECKSUMS) $(MASK_OLD) $(MASK_NEW) $(LAYER_NAMES))
	@mkdir -p $(CHECK_DIR)
	@$(MASK_LIST) $(MASK_OLD) $(MASK_NEW) --allow $(MASK_LAYERS) > $(MASK_REPORT) 2>&1; status=$$?; \
	  grep -E 'DIFFERENT|^changed ' $(MASK_REPORT); $(call verdict,mask-list,$(MASK_REPORT),^MASKS ,$$status)

# BAD INPUTS
# A small two-level design drawn at run time on the kit's layer numbers, with its own checksum
# file, and copies of it with one planted change each, so that no routed build is needed. Every
# case must end with its exit status and name exactly the entries given in MASK_WANT_*, a shell
# pattern of STATUS:ENTRY;ENTRY. The KLayout copies are written anew, so the unchanged copy also
# differs from the original in its header and in the order of its records.
MASK_BAD_DIR = $(CHECK_DIR)/masks
MASK_INPUT_DEFS = $(MASK_BAD_DIR)/che_branch.def $(MASK_BAD_DIR)/che_top.def
MASK_INPUT_GDS = $(MASK_BAD_DIR)/che_top.gds
MASK_INPUT_CHECKSUMS = $(MASK_BAD_DIR)/inputs.checksums
INPUT_CHECK = $(PYTHON_EXE) scripts/release_checksums.py check $(MASK_INPUT_CHECKSUMS)
INPUT_MASK_LIST = $(PYTHON_EXE) scripts/mask_list.py --checksums $(MASK_INPUT_CHECKSUMS) --layer-names $(LAYER_NAMES)
MASK_CASES = start-cell start-wire start-missing start-gds list-copy list-metal2 list-via list-metal5 \
  list-metal5-freed list-instance list-refused
MASK_RUN_start-cell = $(INPUT_CHECK) --def $(MASK_BAD_DIR)/che_branch.def $(MASK_BAD_DIR)/che_top_cell_moved.def
MASK_WANT_start-cell = "1:def che_top"
MASK_RUN_start-wire = $(INPUT_CHECK) --def $(MASK_BAD_DIR)/che_branch_wire_changed.def $(MASK_BAD_DIR)/che_top.def
MASK_WANT_start-wire = "1:def che_branch"
MASK_RUN_start-missing = $(INPUT_CHECK) --def $(MASK_BAD_DIR)/che_branch.def $(MASK_BAD_DIR)/no_such.def
MASK_WANT_start-missing = "1:cannot check"
MASK_RUN_start-gds = $(INPUT_CHECK) --def $(MASK_INPUT_DEFS) --gds $(MASK_BAD_DIR)/che_top_metal5.gds \
  --layer-names $(LAYER_NAMES)
MASK_WANT_start-gds = "1:gds Metal5.drawing"
MASK_RUN_list-copy = $(INPUT_MASK_LIST) $(MASK_INPUT_GDS) $(MASK_BAD_DIR)/che_top_copy.gds
MASK_WANT_list-copy = "0:"
MASK_RUN_list-metal2 = $(INPUT_MASK_LIST) $(MASK_INPUT_GDS) $(MASK_BAD_DIR)/che_top_metal2.gds
MASK_WANT_list-metal2 = "0:Metal2.drawing allowed"
MASK_RUN_list-via = $(INPUT_MASK_LIST) $(MASK_INPUT_GDS) $(MASK_BAD_DIR)/che_top_via2.gds
MASK_WANT_list-via = "0:Metal2.drawing allowed;Metal3.drawing allowed;Via2.drawing allowed"
MASK_RUN_list-metal5 = $(INPUT_MASK_LIST) $(MASK_INPUT_GDS) $(MASK_BAD_DIR)/che_top_metal5.gds
MASK_WANT_list-metal5 = "1:Metal5.drawing NOT ALLOWED"
MASK_RUN_list-metal5-freed = $(INPUT_MASK_LIST) $(MASK_INPUT_GDS) $(MASK_BAD_DIR)/che_top_metal5.gds \
  --allow $(MASK_LAYERS) Via4 Metal5
MASK_WANT_list-metal5-freed = "0:Metal5.drawing allowed"
MASK_RUN_list-instance = $(INPUT_MASK_LIST) $(MASK_INPUT_GDS) $(MASK_BAD_DIR)/che_top_cell_moved.gds
MASK_WANT_list-instance = "1:Activ.drawing NOT ALLOWED;"*";instances NOT ALLOWED"
MASK_RUN_list-refused = $(INPUT_MASK_LIST) $(MASK_BAD_DIR)/che_top_metal2.gds $(MASK_INPUT_GDS)
MASK_WANT_list-refused = "1:gds Metal2.drawing"
# entries that a log names: DIFFERENT ones of a checksum check, changed ones of a mask list
MASK_NAMED = -e 's/^\(def\|gds\) \([^ ]*\) .*DIFFERENT.*/\1 \2/p' \
  -e 's/^changed \([^:]*\):.*, \(allowed\|NOT ALLOWED\)$$/\1 \2/p' -e 's/^CHECKSUMS \(cannot [a-z]*\):.*/\1/p'

# $(call mask_case,NAME): one case's run and verdict
mask_case = log=$(MASK_BAD_DIR)/$(1).log; $(MASK_RUN_$(1)) > $$log 2>&1; status=$$?; \
  named=$$(sed -n $(MASK_NAMED) $$log | paste -sd ';'); \
  case "$$status:$$named" in \
    $(MASK_WANT_$(1))) echo "$(1): exit $$status, $${named:-nothing} named PASS";; \
    *) tail -1 $$log; echo "$(1): exit $$status, $${named:-nothing} named, expected" '$(MASK_WANT_$(1))' FAIL; \
      failed=$$((failed + 1));; \
  esac;

check-masks-tools check-masks-bad:
	@$(call need,$(LAYER_NAMES))
	@mkdir -p $(MASK_BAD_DIR)
	@rm -f $(MASK_BAD_DIR)/*
	@made=$(MASK_BAD_DIR)/make.log; \
	  { $(PYTHON_EXE) tests/cases/mask_inputs.py $(MASK_BAD_DIR) --layer-names $(LAYER_NAMES) && \
	    $(PYTHON_EXE) scripts/release_checksums.py write $(MASK_INPUT_CHECKSUMS) --def $(MASK_INPUT_DEFS) \
	      --gds $(MASK_INPUT_GDS) --layer-names $(LAYER_NAMES) && \
	    $(PYTHON_EXE) tests/cases/def_one_change.py $(MASK_BAD_DIR)/che_top.def $(MASK_BAD_DIR)/che_top_cell_moved.def cell && \
	    $(PYTHON_EXE) tests/cases/def_one_change.py $(MASK_BAD_DIR)/che_branch.def \
	      $(MASK_BAD_DIR)/che_branch_wire_changed.def wire && \
	    $(PYTHON_EXE) tests/cases/gds_one_change.py $(MASK_INPUT_GDS) $(MASK_BAD_DIR)/che_top_copy.gds && \
	    $(PYTHON_EXE) tests/cases/gds_one_change.py $(MASK_INPUT_GDS) $(MASK_BAD_DIR)/che_top_metal2.gds \
	      --layer Metal2.drawing --layer-names $(LAYER_NAMES) && \
	    $(PYTHON_EXE) tests/cases/gds_one_change.py $(MASK_INPUT_GDS) $(MASK_BAD_DIR)/che_top_metal5.gds \
	      --layer Metal5.drawing --layer-names $(LAYER_NAMES) && \
	    $(PYTHON_EXE) tests/cases/gds_one_change.py $(MASK_INPUT_GDS) $(MASK_BAD_DIR)/che_top_via2.gds --add-via VIA_Via2_YX && \
	    $(PYTHON_EXE) tests/cases/gds_one_change.py $(MASK_INPUT_GDS) $(MASK_BAD_DIR)/che_top_cell_moved.gds --move-instance; \
	  } > $$made 2>&1 || { cat $$made; echo "masks-tools: the bad inputs were not made FAIL"; exit 1; }; \
	  cat $$made
	@failed=0; \
	  $(foreach case,$(MASK_CASES),$(call mask_case,$(case))) \
	  count=$(words $(MASK_CASES)); \
	  if [ $$failed = 0 ]; then echo "masks-tools: all $$count cases ended as planted PASS"; \
	  else echo "masks-tools: $$failed of $$count cases did not end as planted FAIL"; exit 1; fi
