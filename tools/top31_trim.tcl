# laypnr settings for the clock trim of the release 3.1 top, sourced by the trim before it extracts

source [file join [file dirname [info script]] top13_trim.tcl]

# laypnr's extraction reads about 8% more capacitance than sign-off's on the same routes (run
# correlation), so the trim extracts as sign-off does.
source [file join [file dirname [info script]] .. flow common extract_routed_hook.tcl]
