# One corner's views, with the clock gates' CLK to GCLK arcs unconditional.
# The kit makes the arc conditional on (ENA) + (!ENA * SE), and with scan_en
# held at 1 in shift OpenSTA passes no edge through the gates: the registers
# behind them went untimed in shift (run 14: 452 hold misses at FF in shift
# that sign-off, which times them, found and this stage had not seen). A
# run-time copy of each library with the gates, in the build folder, leaves
# the condition out.
proc read_corner_gates { corner } {
  global platform_dir vt_names macro_masters build_dir
  set tag [dict get {slow SS typical TT fast FF} $corner]
  source $platform_dir/liberty_suppressions.tcl
  define_corners $corner
  file mkdir $build_dir/liberty
  set read {}
  foreach vt $vt_names {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_*.lib*]] {
      if { [file type $lib] eq "link" } {
        set lib [file join [file dirname $lib] [file readlink $lib]]
      }
      if { [string match *FAKE* $lib] || $lib in $read } {
        continue
      }
      lappend read $lib
      if { ![string match *_SEQ_* [file tail $lib]] } {
        read_liberty -corner $corner $lib
        continue
      }
      set file [open $lib]
      set text [read $file]
      close $file
      set gates [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
      if { $gates == 0 } {
        error "no clock gate arc with the enable condition in $lib"
      }
      # Sessions side by side write the same copy, so each writes its own
      # file and renames it into place
      set copy $build_dir/liberty/[file tail $lib]
      set file [open $copy.[pid] w]
      puts -nonewline $file $text
      close $file
      file rename -force $copy.[pid] $copy
      read_liberty -corner $corner $copy
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
