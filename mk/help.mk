# every target of the Makefile and the files it includes, with the comment above it or its group
.PHONY: help
help:
	@python3 flow/make_help.py $(MAKEFILE_LIST)
