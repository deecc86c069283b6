ifndef stage_stamp

# A stage's stamp holds the checksums of its inputs, and the settings that make
# passes to it, and is rewritten only when one of them changes, so a stage
# reruns on new content and never on a new date.
# stage_stamp STAMP,INPUTS[,SETTINGS]
define stage_stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@{ md5sum $(2); $(if $(3),echo '$(3)';) } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

FORCE:
.PHONY: FORCE

endif
