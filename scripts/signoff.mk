# Sign-off of every level from a clean checkout: layouts to GDS, the sign-off command, then the own checks.
# Every step runs even when one before it fails, and the target fails at the end if any did.

SIGNOFF_STEPS := signoff-port signoff-top own-checks check-four-state-fails check-mutant-proofs check-floorplan \
  check-floorplan-top check-bumps check-scan-shift-port check-scan-shift-top flat-timing rate-switch hold-buffers

# SIGNOFF_FLAGS goes to both sign-off runs: --record writes their figures to runs/signoff.csv, and
# --release applies the release bars
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-port signoff-top signoff-layouts
signoff:
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-layouts: port-final port-views top-place top-final

# The port's whole run comes first, because the top's levels check reads its verdict. The top then takes
# exactly the views and the GDS that the port's run judged.
signoff-port: port-final port-views
	signoff run signoff/ssr_port.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	$(MAKE) --no-print-directory top-port-views
	$(MAKE) --no-print-directory top-place THREADS=$(THREADS)
	$(MAKE) --no-print-directory top-final THREADS=$(THREADS)
	signoff run signoff/dalkey_ssr.toml -j $(THREADS) $(SIGNOFF_FLAGS)
