# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on the tile and on the top, one
# whole run at a time (the top's levels check reads the tile's run), then the project's own checks. A
# failure of one part does not stop the next, and the target fails if any part failed.

SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-tile signoff-top
signoff: all handoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

signoff-tile:
	signoff run signoff/gvd_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/gvd_tile $(SIGNOFF_ARGS)

# The top's sign-off compares the committed views of record with those that make handoff writes.
signoff-top: handoff
	signoff run signoff/gvd_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/gvd_top $(SIGNOFF_ARGS)
