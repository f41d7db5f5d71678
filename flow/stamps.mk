# ============================================================================
# stamps.mk : stages follow the content of their inputs, not their dates
# ============================================================================

# A stage is redone when a committed input changes its content. Each input
# stands for a checksum stamp under build/stamps, which is rewritten only
# when the file's checksum changes; the first stamp takes the file's own
# date. A fresh checkout with a kept build folder then redoes only the
# stages whose inputs differ, where plain dates would redo them all.
# Stamps run on every make, one sha256sum a file.

ifndef STAMPS_MK
STAMPS_MK := 1

STAMPS ?= $(CURDIR)/build/stamps

# $(call src,FILES): the stamps of FILES, given relative to the repository
# or under $(CURDIR).
src = $(patsubst %,$(STAMPS)/%.sum,$(patsubst $(CURDIR)/%,%,$(1)))

$(STAMPS)/%.sum: % stamp-check
	@mkdir -p $(@D); sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ ! -f $@ ]; then echo $$sum > $@; touch -r $< $@; \
	elif [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

.PHONY: stamp-check
stamp-check:

endif
