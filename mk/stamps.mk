# content stamps
# A stage depends on one stamp, not on its input files. The stamp holds the
# checksum of each input and the stage's settings, and it is written again only
# when one of them changes, so a stage is redone when its inputs' content
# changes and not when only their dates do. Every stamp is checked on every run;
# a stamp's own prerequisites are built first, so a missing input is made.
#
# $(call stamp,name,input files,settings) defines the stamp's rule and gives its
# path, to stand in a rule's prerequisites. The settings are text, such as the
# flow's command line, and may not hold a single quote.
#
# make -n runs no recipe, the stamps' checks included, so it lists every stage
# below a stamp, whether or not its inputs changed.
#
# Several makes may check one stamp at once (the landing checks run side by
# side), so each writes its checksums to a file of its own, named by its
# process, and only a changed stamp is renamed over the old one. With one
# shared file, a make could read it while another was writing it, take the
# stamp for changed, and lay out a stage again under the feet of the others.

STAMPS = $(BUILD)/stamps

.PHONY: stamp-check

define stamp_rule
$(STAMPS)/$(1): $(2) stamp-check
	@mkdir -p $(STAMPS)
	@new=$$@.new.$$$$$$$$; { sha256sum $(sort $(2)) && echo '$(strip $(3))'; } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; echo "inputs of $(1) changed"; fi
endef

stamp = $(if $(findstring ',$(3)),$(error stamp $(1): the settings hold a single quote))$(eval $(call stamp_rule,$(1),$(2),$(3)))$(STAMPS)/$(1)
