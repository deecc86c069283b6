ifndef stage_stamp

# A stage's stamp holds the checksums of its inputs and is rewritten only when
# one of them changes, so a stage reruns on new content and never on a new date.
# stage_stamp STAMP,INPUTS
define stage_stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@md5sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

FORCE:
.PHONY: FORCE

endif
