# Supply bumps, the feed points of the static IR check. Each rail sits on a
# 50 um square grid, the two rails offset by half a pitch both ways, and a
# bump feeds its rail's M9 straps under its 16 um pad. The VSS grid starts
# at bump_origin and VDD half a pitch further; the origin puts bumps of
# both rails within about 25 um of every bank's register-file column.
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {17.0 9.0}
