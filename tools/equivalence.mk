# ============================================================================
# equivalence.mk : equivalence of each level's last netlist with its RTL
# ============================================================================
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 900
EQUIV_PROVE    = BUILD=$(BUILD) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
                 tools/equivalence/prove.sh

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Each takes the last finished stage of its layout (final, route, cts, place).
.PHONY: equiv equiv-slice equiv-top equiv-slice-fault
equiv: equiv-slice equiv-top

equiv-slice:
	$(EQUIV_PROVE) slice tsu_slice designs/tsu_slice.json slice

equiv-top:
	$(EQUIV_PROVE) top tsu_top design.json top --box tsu_slice

# The write-port revision keeps the top's synthesized netlist, so the top's
# synthesis stages serve its proof as hints. They are copied, because the
# proof refuses a path through a link.
.PHONY: equiv-eco-top
equiv-eco-top:
	rm -rf $(BUILD)/eco/synth && mkdir -p $(BUILD)/eco/synth
	cp -rL $(BUILD)/top/synth/stages $(BUILD)/eco/synth/stages
	$(EQUIV_PROVE) eco tsu_top design.json eco-top --box tsu_slice

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# One register of the ECC generation gets an inverted D, which must be found
# in the same netlist that the slice target proves.
equiv-slice-fault: equiv-slice
	$(EQUIV_PROVE) slice tsu_slice designs/tsu_slice.json slice-fault --fault 'u_ecc_gen.sec_data['
