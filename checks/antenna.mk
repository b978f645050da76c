# STRICT ANTENNA CHECK
# Sign-off reads each partition as its abstract, which has no antenna areas, and the kit's deck on
# the merged GDS takes a gate as protected once any diffusion joins its net at any layer, so a net
# that only a higher metal takes to its driver passes. The strict copy of the deck is derived from
# the kit's at run time. It counts a layer's area only while no diffusion joins the net through
# that layer and those below it, as charge gathers during manufacture, and judges every gate by
# the limits without a diode (Ant.b, Ant.d).
ANTENNA_GDS ?= $(BUILD)/che_top/final.gds
ANTENNA_NAME ?= che_top
# the GDS's top cell
ANTENNA_TOP ?= $(ANTENNA_NAME)
ANTENNA_DIR = $(BUILD)/checks/antenna_$(ANTENNA_NAME)
ANTENNA_DECKS = $(KIT)/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= $(CHECK_THREADS)
ANTENNA_TIMEOUT ?= 5400
KLAYOUT ?= klayout

.PHONY: check-antenna-strict check-antenna-strict-bad
check-antenna-strict:
	@mkdir -p $(ANTENNA_DIR)
	@rm -f $(ANTENNA_DIR)/markers.lyrdb $(ANTENNA_DIR)/markers.txt $(ANTENNA_DIR)/count
	@$(call need,$(ANTENNA_GDS) $(ANTENNA_DECKS)/antenna.drc)

# Derive the deck
# The kit's rule values are read from the kit's own folder.
	@sed -e "s/area(d) > 0.16 ? 1 : 0/0/" \
	  -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	  $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/antenna_strict.drc
	@edits=$$(grep -c -F -e "put('has_diode', 0)" -e '{ "d" => diode, var =>' -e 'area(d) > 0.16 ? 0 : area(#{var})' \
	  -e "script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_DIR)/antenna_strict.drc); \
	  test "$$edits" = 4 || { echo "antenna-strict $(ANTENNA_NAME): $$edits of 4 edits took in the kit's deck FAIL"; exit 1; }

# Run and count
# Every marker fails. Sign-off's notes let a ratio up to 220 stand against the limit of 200 with
# this deck, but the project takes no waiver on the kit's rules, so the worst metal ratio is only
# printed beside the count.
	@start=$$(date +%s); \
	  timeout -k 60 $(ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $(ANTENNA_DIR)/antenna_strict.drc \
	    -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_DIR))/markers.lyrdb \
	    -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/klayout.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  prefix="antenna-strict $(ANTENNA_NAME):"; \
	  if [ $$status = 124 ] || [ $$seconds -ge $(ANTENNA_TIMEOUT) ]; then echo "$$prefix timed out after $$seconds s on $(ANTENNA_GDS) FAIL"; exit 1; fi; \
	  if [ $$status != 0 ]; then tail -5 $(ANTENNA_DIR)/klayout.log; \
	    echo "$$prefix KLayout stopped with exit $$status after $$seconds s on $(ANTENNA_GDS) FAIL"; exit 1; fi; \
	  if grep -q '^ERROR' $(ANTENNA_DIR)/klayout.log; then grep '^ERROR' $(ANTENNA_DIR)/klayout.log | head -3; \
	    echo "$$prefix KLayout reported an error on $(ANTENNA_GDS) FAIL"; exit 1; fi; \
	  if [ ! -s $(ANTENNA_DIR)/markers.lyrdb ]; then echo "$$prefix no report $(ANTENNA_DIR)/markers.lyrdb FAIL"; exit 1; fi; \
	  $(PYTHON_EXE) checks/antenna_markers.py $(ANTENNA_DIR)/markers.lyrdb > $(ANTENNA_DIR)/markers.txt 2>&1 || \
	    { tail -1 $(ANTENNA_DIR)/markers.txt; echo "$$prefix $(ANTENNA_DIR)/markers.lyrdb cannot be read FAIL"; exit 1; }; \
	  set -- $$(sed -n 's/^MARKERS //p' $(ANTENNA_DIR)/markers.txt); \
	  case "$$1" in ''|*[!0-9]*) echo "$$prefix no count in $(ANTENNA_DIR)/markers.txt FAIL"; exit 1;; esac; \
	  echo $$1 > $(ANTENNA_DIR)/count; \
	  if [ $$1 = 0 ]; then echo "$$prefix 0 markers in $(ANTENNA_GDS), $$seconds s PASS"; \
	  else echo "$$prefix $$1 markers in $(ANTENNA_GDS)$${2:+, worst metal ratio $$2}, $$seconds s FAIL"; exit 1; fi

# BAD INPUT
# One gate joined by 100 um of Metal1 and 200 um of Metal2 and no diode. The strict check must
# report it, so this target passes only when that check fails with at least one marker.
ANTENNA_BAD_NAME = gate_wire
ANTENNA_BAD_DIR = $(BUILD)/checks/antenna_$(ANTENNA_BAD_NAME)
check-antenna-strict-bad:
	@mkdir -p $(ANTENNA_BAD_DIR)
	@$(PYTHON_EXE) tests/cases/antenna_gate_wire.py $(ANTENNA_BAD_DIR)/$(ANTENNA_BAD_NAME).gds $(ANTENNA_BAD_NAME) \
	  > $(ANTENNA_BAD_DIR)/draw.log 2>&1 || \
	  { tail -5 $(ANTENNA_BAD_DIR)/draw.log; echo "antenna-strict-bad: the bad input was not drawn FAIL"; exit 1; }
	@$(MAKE) --no-print-directory check-antenna-strict ANTENNA_GDS=$(ANTENNA_BAD_DIR)/$(ANTENNA_BAD_NAME).gds \
	  ANTENNA_NAME=$(ANTENNA_BAD_NAME); status=$$?; \
	  count=$$(cat $(ANTENNA_BAD_DIR)/count 2>/dev/null); \
	  if [ $$status != 0 ] && [ "$${count:-0}" -gt 0 ]; then \
	    echo "antenna-strict-bad: the strict check failed on the bad input with $$count markers, as it must PASS"; \
	  else echo "antenna-strict-bad: exit $$status and $${count:-no} markers on the bad input, at least one expected FAIL"; exit 1; fi
