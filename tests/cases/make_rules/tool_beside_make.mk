# a tool on the same recipe line as a sub-make, which make starts even in a dry run
tool-beside-make:
	@sby -f missing.sby; $(MAKE) --no-print-directory revision-ties
