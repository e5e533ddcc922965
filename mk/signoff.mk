# the whole sign-off: the chip from the committed files to GDS, the sign-off command on it,
# and the project's own checks of the targets that the command does not measure

.PHONY: signoff

signoff: gds handoff
	signoff run signoff/muslin.toml --record
	$(MAKE) --no-print-directory own-checks
