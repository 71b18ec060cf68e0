# Applied to openRoad/make_tracks.tcl of a platform copy: widens the M7 track pitch, which check_kit must refuse
s/^make_tracks M7 -x_offset 0.016 -x_pitch 0.064/make_tracks M7 -x_offset 0.016 -x_pitch 0.080/
