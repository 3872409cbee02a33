# ============================================================================
# spares.mk                       Spare cell groups of both levels
# ============================================================================

# Groups of spare cells for fixes in metal alone, placed before the clock
# tree on a checkerboard of 18 um over every region of rows, so that each
# standard cell has a spare of each kind within 22 um. The kinds and counts
# are derived in the integration notes. All are RVT, the main Vt, and the
# top adds the plain flop of its synchronizers to the bank's kinds.
SPARE_SPACING    := 18
SPARE_REACH      := 22
BANK_SPARE_CELLS := INVx2_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 \
                    NOR2x1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 \
                    AO22x1_ASAP7_75t_R:1 XOR2x2_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1 \
                    DFFASRHQNx1_ASAP7_75t_R:1
TOP_SPARE_CELLS  := $(BANK_SPARE_CELLS) DFFHQNx1_ASAP7_75t_R:1
