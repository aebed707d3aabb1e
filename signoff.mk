# SIGN-OFF
# Every level from a clean checkout to GDS, release 1.1's and then the ECO of release 1.2, then the
# sign-off command on the ECO tile and on the ECO top, one whole run at a time (the top's levels check
# reads the tile's run), then the project's own checks on the ECO layouts. make signoff-base signs off
# release 1.1's databases the same way. A failure of one part does not stop the next, and the target
# fails if any part failed.

SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-base signoff-tile signoff-top signoff-tile-eco signoff-top-eco
signoff: all handoff eco-handoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile-eco || status=1; \
	$(MAKE) --no-print-directory signoff-top-eco || status=1; \
	$(MAKE) --no-print-directory -k own-checks-eco || status=1; \
	exit $$status

signoff-base: all handoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

signoff-tile-eco:
	signoff run signoff/gvd_tile_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/gvd_tile_eco $(SIGNOFF_ARGS)

# The ECO top's sign-off compares release 1.2's views of record with those of make eco-handoff.
signoff-top-eco: eco-handoff
	signoff run signoff/gvd_top_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/gvd_top_eco $(SIGNOFF_ARGS)

signoff-tile:
	signoff run signoff/gvd_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/gvd_tile $(SIGNOFF_ARGS)

# The top's sign-off compares the committed views of record with those that make handoff writes.
signoff-top: handoff
	signoff run signoff/gvd_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/gvd_top $(SIGNOFF_ARGS)
