# =============================================================================
# cells.mk
# ASAP7 cell flavours and cells barred from mapping
# =============================================================================

# LVT is the primary flavour and gives flops, ties and clock buffers. SLVT is
# left to repair. RVT is loaded only for the kit's clock gate, which the RTL
# instantiates, and for the port drivers named in the sign-off limits.
export ASAP7_USE_VT = LVT SLVT RVT

# The platform overwrites DONT_USE_CELLS, so this list must be passed on make's
# command line. DFFHQx4 has no scan twin, and the scan flops and clock gates
# are placed by script, never by mapping or repair.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# Synthesis maps to LVT alone, and SLVT comes in only where repair needs it.
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL
