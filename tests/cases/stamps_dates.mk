# stamps_dates.mk : a damaged copy of flow/stamps.mk for tests/stamps_test.sh.
# Every stamp is rewritten on every make, which behaves like plain dates and
# worse; the test must fail on it.
STAMPS ?= $(CURDIR)/build/stamps
src = $(patsubst %,$(STAMPS)/%.sum,$(patsubst $(CURDIR)/%,%,$(1)))
$(STAMPS)/%.sum: % stamp-check
	@mkdir -p $(@D); sha256sum $< | cut -d' ' -f1 > $@
.PHONY: stamp-check
stamp-check:
