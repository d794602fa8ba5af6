# -----------------------------------------------------------------------------
# tracks.tcl    ASAP7 routing tracks
# -----------------------------------------------------------------------------

#          layer  x offset  x pitch  y offset  y pitch
foreach {layer x_offset x_pitch y_offset y_pitch} {
           M1     0.009     0.036    0.009     0.036
           M3     0.009     0.036    0.009     0.036
           M4     0.009     0.036    0.012     0.048
           M5     0.012     0.048    0.012     0.048
           M6     0.012     0.048    0.016     0.064
           M7     0.016     0.064    0.016     0.064
           M8     0.116     0.080    0.116     0.080
           M9     0.116     0.080    0.116     0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch \
    -y_offset $y_offset -y_pitch $y_pitch
}

# M2 carries seven tracks in each 0.27 um row, so it is laid as seven
# interleaved sets at the row pitch.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
