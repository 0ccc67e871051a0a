# Release 1.1, made as an ECO on the routed layout of release 1.0

# The RTL, bench and proofs of release 1.1 are the 1.0 files with the patches in eco/ applied, in a copy. The copy is
# patched afresh whenever a source or a patch changes, and a file whose content stays the same keeps its date,
# so that synthesis and the ECO are not redone for nothing.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(RTL_FILES) $(wildcard tb/*.sv formal/*) $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/patching
	mkdir -p $(ECO_DIR)/patching $(ECO_SRC)
	cp -r rtl tb formal $(ECO_DIR)/patching/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR)/patching -p1 --no-backup-if-mismatch -s < $$patch || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	rsync -r --checksum --delete $(ECO_DIR)/patching/rtl $(ECO_DIR)/patching/tb $(ECO_DIR)/patching/formal $(ECO_SRC)/
	rm -rf $(ECO_DIR)/patching
	md5sum $(ECO_PATCHES) > $@

# Proofs of the walker's unreachable branches on the 1.1 RTL, run in the copy. The window's new hold input is
# free in the proof of the release path.
ECO_FORMAL_DIR := proofs

.PHONY: eco-formal

eco-formal: eco-src
	rm -rf $(ECO_SRC)/$(ECO_FORMAL_DIR)
	mkdir -p $(ECO_SRC)/$(ECO_FORMAL_DIR)
	$(call formal-run,$(ECO_SRC),formal/fhs_walker.sby,prove,$(ECO_FORMAL_DIR)/walker_prove,$(FORMAL_PROPERTIES))
	$(call formal-run,$(ECO_SRC),formal/fhs_walker.sby,reach,$(ECO_FORMAL_DIR)/walker_reach,$(FORMAL_COVERS))
	$(call formal-run,$(ECO_SRC),formal/fhs_release.sby,prove,$(ECO_FORMAL_DIR)/release_prove,$(FORMAL_PROPERTIES))
	$(call formal-run,$(ECO_SRC),formal/fhs_release.sby,reach,$(ECO_FORMAL_DIR)/release_reach,$(FORMAL_COVERS))

# Synthesis of the 1.1 RTL with the same script and settings as release 1.0. Its netlist is the 1.1 files.synth.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/schio_fhs.v

.PHONY: eco-synth

eco-synth: eco-src
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR)
