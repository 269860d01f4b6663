# ORFS design configuration of the top's GDS stage: the synthesis configuration plus the partition's abstract.
# The abstract is appended here rather than given as ADDITIONAL_LEFS on make's command line, which would
# replace the list that the ASAP7 platform extends with the other Vt flavours' LEFs (KLayout then places
# every RVT and SLVT cell as a dummy macro of no size; run top-r5).
include $(dir $(lastword $(MAKEFILE_LIST)))../synth/mru_top.mk
export ADDITIONAL_LEFS += $(MRU_GDS_LEFS)
