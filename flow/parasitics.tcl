source $::env(PLATFORM_DIR)/setRC.tcl

# estimate fitted to an extraction of this design (runs/rc_calibration.rst)
source flow/rc/layer_rc.tcl
