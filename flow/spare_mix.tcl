# ============================================================================
# spare_mix.tcl : spare cell kinds, masters and counts per cluster
# ============================================================================
# Read by the spare step and by the metal-only ECO, which takes spares by
# kind. Masters are RVT, the threshold voltage of most of the block's cells.

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
# kind      master                      base  control
set spare_kinds {
  inv       INVx1_ASAP7_75t_R            2     2
  nand2     NAND2x1_ASAP7_75t_R          2     2
  nor2      NOR2x1_ASAP7_75t_R           2     2
  nand3     NAND3x1_ASAP7_75t_R          1     3
  nor3      NOR3x1_ASAP7_75t_R           1     2
  aoi21     AOI21x1_ASAP7_75t_R          1     1
  oai21     OAI21x1_ASAP7_75t_R          1     1
  aoi22     AOI22x1_ASAP7_75t_R          1     2
  xor2      XOR2x2_ASAP7_75t_R           1     1
  buf       BUFx4_ASAP7_75t_R            1     1
  inv2      INVx2_ASAP7_75t_R            0     1
  nand22    NAND2x2_ASAP7_75t_R          0     1
  nor22     NOR2x2_ASAP7_75t_R           0     1
  sdf       SDFHx1_ASAP7_75t_R           1     1
}

# One tie cell a cluster holds every spare input low
set spare_tie_master TIELOx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Trial patch
# ----------------------------------------------------------------------------
# Gates of each kind in the trial of the zero-scale check on the rank
# revision's netlist (40 gates, per-carrier zero flags). The ingress must
# hold twice as many of each kind within spare_patch_reach of the registers
# that the patch joins. The flags start from the snr_q flops' QN outputs,
# so NAND3 is the most used kind, and control clusters hold three.
set spare_patch_counts {
  nand3  18
  nand2   8
  nor3    8
  nor2    2
  aoi22   2
  inv     2
}
set spare_patch_registers {
  u_ingress\.snr_q
  u_ingress\.state_q
  u_ingress\.err_
  u_ingress\.u_job_queue\.write_ptr_q
  u_ingress\.u_job_queue\.count_q
}
set spare_patch_reach 20.0
