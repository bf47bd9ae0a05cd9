# Overflow ECO: a patched copy of the sources, from which the ECO's designs build and test

ECO_SOURCE = $(BUILD)/eco/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tests.patch)
ECO_TREES = rtl tb model tests

.PHONY: eco-sources

# The copy is made again whenever a source file or a patch differs in content from the last copy. Dates are
# not used, because a checkout or a copy moves them without changing anything.
eco-sources:
	@digest=$$( { find $(ECO_TREES) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | LC_ALL=C sort \
	    | xargs sha256sum; sha256sum $(ECO_PATCHES); } | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(ECO_SOURCE).digest ] && [ -d $(ECO_SOURCE) ] && [ "$$(cat $(ECO_SOURCE).digest)" = "$$digest" ]; then \
	  echo "eco-sources: $(ECO_SOURCE) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).digest; \
	mkdir -p $(ECO_SOURCE); \
	cp -r $(ECO_TREES) $(ECO_SOURCE)/; \
	for patch in $(ECO_PATCHES); do \
	  if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCE) < $$patch; then \
	    echo "eco-sources FAIL: $$patch does not apply to the sources; $(ECO_SOURCE) removed"; \
	    rm -rf $(ECO_SOURCE); \
	    exit 1; \
	  fi; \
	  echo "eco-sources: applied $$patch"; \
	done; \
	echo "$$digest" > $(ECO_SOURCE).digest
