# Release run

.PHONY: release

# Build and sign off both revisions at the release bars, then write the views
# Start from a clean checkout with build/ empty. The summary of times and
# verdicts is build/release/summary.tsv.
release:
	scripts/release.sh
