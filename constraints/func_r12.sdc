# Revision 1.2's functional constraints for the layout flow, which reads one file: those of
# releases 1.0 and 1.1 and the upper PSRAM byte lane's. Sign-off reads the two files as a list.
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] lane.sdc]
