# FLOORPLAN
# Release 2.0 drops in for release 1.4, so the die keeps that release's revision A outline, and the
# utilization follows from the cells that the grade adds.
set die_size {2509.920 1254.960}   ;# width and height in um
