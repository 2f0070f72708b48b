# Routing tracks

# Put the vertical tracks on the 0.48 um site grid and the horizontal ones on
# the 0.42 um pitch of the technology LEF. The platform's own tracks miss the
# cells' pin grid and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space the TopMetal1 tracks at its width plus spacing (1.64 + 1.64 um). The
# technology LEF's pitch of 2.28 um puts wires on neighbouring tracks 0.64 um
# apart, which made most of the TopMetal1 violations of run r25.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
