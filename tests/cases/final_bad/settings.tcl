# Flow settings with a macro lead window above the core period, which no
# clock tree of this design reaches, so every macro must fail
source flow/settings.tcl

set macro_lead_window {9.0 10.0}
