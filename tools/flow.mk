# Synthesis: gatesyn runs tools/synth.tcl for both levels.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# Floorplan, placement and views: laypnr runs the OpenROAD Tcl of flow/.
PNR = laypnr -exit

# Pictures: OpenROAD's own GUI renders without a display.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
