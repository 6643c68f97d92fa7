# The router for the chip harness, outside the flow. mk/harness.mk includes
# this file, so that the flow's content keys, which hash tools.mk, stay put.

# $(call harness_script,SCRIPT,LOG,VARIABLES)
define harness_script
$(3) laypnr -threads $(NUM_CORES) -no_init -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef
