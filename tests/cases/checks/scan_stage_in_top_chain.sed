# The first stage of tile pair 0 rebuilt as a scan flop at the head of the top's own chain
/^ DFFHQNx[0-9]_ASAP7_75t_[LRS]* \\scan_stage_p0_q\[0\]\$_DFF_P_ /,/;/ {
  s/^ DFFHQNx\([0-9]\)_ASAP7_75t_\([LRS]*\)/ SDFHx\1_ASAP7_75t_\2/
  s/\.D(/.SE(scan_en),\n    .SI(scan_in[39]),\n    .D(/
}
