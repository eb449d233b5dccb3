# Block constraints for its timing views

# Leave the ports undriven, because the timing model would otherwise count the driver into every arc and the chip adds its own.
set mau_port_drivers 0
source [file join [file dirname [info script]] mau_top.sdc]
unset mau_port_drivers
