# the whole sign-off: the chip from the committed files to GDS and its hand-off views, the
# sign-off command with the release bars, which compares the figures with runs/signoff.csv,
# and the project's own checks of the targets that the command does not measure

.PHONY: signoff signoff-record

signoff: gds handoff
	signoff run signoff/muslin.toml --release
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory handoff-compare-views

# a run that renews runs/signoff.csv, after a change that moves the figures
signoff-record: gds handoff
	signoff run signoff/muslin.toml --record
