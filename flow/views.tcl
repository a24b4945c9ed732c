# che hand-off views of the routed design, one step a session (VIEW_STEP)

source [file join [file dirname [info script]] settings.tcl]

set step $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)
set source $::env(VIEW_SOURCE)
if {$step ni {layout corner reset_arcs mode}} {
  error "VIEW_STEP is '$step', not one of layout, corner, reset_arcs or mode"
}

foreach lef $lef_files {
  read_lef $lef
}

# abstract and netlists
if {$step eq "layout"} {
  read_db $source/final.odb

  # Each layer in use is blocked over the whole block. The grid ends on
  # TopMetal1, so TopMetal2 stays free for the chip. The abstract gives
  # antenna figures on some pins only, so every pin gets its gate and
  # diffusion area from the routed design afterwards.
  file mkdir $views/model
  write_abstract_lef -bloat_occupied_layers $views/model/che_abstract.lef

  set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  write_verilog -remove_cells $fill_cells $views/che.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/che.pg.v
}

# parasitics and timing model of one corner
if {$step eq "corner"} {
  set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $build/views/${sram_cell}_slow_1p08V_125C.lib] \
    typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $build/views/${sram_cell}_typ_1p20V_25C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $build/views/${sram_cell}_fast_1p32V_m55C.lib]]
  set corner $::env(VIEW_CORNER)
  if {![dict exists $corner_libs $corner]} {
    error "VIEW_CORNER is '$corner', not one of [dict keys $corner_libs]"
  }

  # The database holds the via resistance of the platform's RC script, a
  # tenth of the technology LEF's. Sign-off extracts with the LEF's values,
  # so they are noted here and put back once the database is read.
  set cut_ohms {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set cut_ohms [$layer getName] [$layer getResistance]
    }
  }

  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $source/final.odb
  dict for {name ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }

  # IHP's extraction rules are nominal only. As at sign-off, the capacitance
  # is taken 12% higher for max RC at the slow corner and 12% lower for min
  # RC at the fast one, and the SPEF's capacitance unit carries the factor.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set nominal $views/che_${corner}_nominal.spef
  write_spef $nominal
  set factor [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set spef $views/che_$corner.spef
  set source [open $nominal]
  set target [open $spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $target "*C_UNIT $factor PF"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  file delete $nominal
  if {!$scaled} {
    file delete $spef
    error "no line '*C_UNIT 1 PF' in the written SPEF"
  }
  read_spef $spef

  # the functional mode without the input drivers, which the chip brings
  set ::clock_tree_built 1
  read_sdc $views/model/che_func.sdc
  write_timing_model -library_name che_$corner -cell_name che $views/che_$corner.lib

  # The resets' max delay ignores clock latency, yet the model's setup arcs
  # already subtract the clock insertion delay, so a parent would credit it
  # twice. A second model with ideal clocks supplies those two pins below.
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name che_$corner -cell_name che $views/model/che_${corner}_ideal_clock.lib
}

# The reset pins' groups of the ideal clock model replace those of the model,
# together with the table templates that they use under their own names.
# reset_arcs alone repeats this on files already written.
if {$step in {corner reset_arcs}} {
  set corner $::env(VIEW_CORNER)
  set model_file $views/che_$corner.lib
  set ideal_file $views/model/che_${corner}_ideal_clock.lib
  foreach name {model ideal} {
    set channel [open [set ${name}_file]]
    set $name [split [read -nonewline $channel] \n]
    close $channel
  }

  # first and last line of the one group that opens with this exact line
  proc liberty_group {lines header file} {
    set first [lsearch -exact -all $lines $header]
    if {[llength $first] != 1} {
      error "$file: [llength $first] lines '$header', expected one"
    }
    regexp {^ *} $header indent
    set depth 0
    for {set index $first} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth <= 0} {
        if {$depth < 0 || $line ne "$indent\}"} {
          error "$file: the group '$header' ends on line [expr {$index + 1}] with '$line'"
        }
        return [list $first $index]
      }
    }
    error "$file: the group '$header' is not closed"
  }

  set renames {}
  foreach pin {reg_rst_n rst_n} {
    lassign [liberty_group $ideal "    pin(\"$pin\") \{" $ideal_file] first last
    set group [lrange $ideal $first $last]
    if {[lsearch -exact $group "        timing_type : setup_rising;"] < 0} {
      error "$ideal_file: pin $pin has no setup arc"
    }
    foreach {match template} [regexp -all -inline {\((template_[0-9]+)\) \{} [join $group \n]] {
      dict set renames ($template) (${template}_ideal_clock)
    }
    set group [lmap line $group {string map $renames $line}]
    lassign [liberty_group $model "    pin(\"$pin\") \{" $model_file] first last
    set model [lreplace $model $first $last {*}$group]
  }
  if {![dict size $renames]} {
    error "$ideal_file: the reset pins use no table template"
  }

  # A template already carried over must be the same, so that reset_arcs
  # can run again on its own output.
  set last_template [lindex [lsearch -regexp -all $model {^  lu_table_template\(}] end]
  if {$last_template eq ""} {
    error "$model_file: no table template"
  }
  lassign [liberty_group $model [lindex $model $last_template] $model_file] first insert
  dict for {template renamed} $renames {
    lassign [liberty_group $ideal "  lu_table_template$template \{" $ideal_file] first last
    set group [lreplace [lrange $ideal $first $last] 0 0 "  lu_table_template$renamed \{"]
    if {[lsearch -exact $model [lindex $group 0]] >= 0} {
      lassign [liberty_group $model [lindex $group 0] $model_file] first last
      if {[lrange $model $first $last] ne $group} {
        error "$model_file: lu_table_template$renamed differs from $template of $ideal_file"
      }
      continue
    }
    set model [linsert $model [incr insert] {*}$group]
    incr insert [expr {[llength $group] - 1}]
  }

  set channel [open $model_file w]
  puts $channel [join $model \n]
  close $channel
  puts "reset pins reg_rst_n and rst_n of $model_file taken from $ideal_file"
}

# One mode's constraints, flattened, with each port budget's reference
# register chosen on the slow corner's clock tree. The file needs no helper
# procedures from sign-off.
if {$step eq "mode"} {
  set mode $::env(VIEW_MODE)
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $source/final.odb
  read_spef $views/che_slow.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_MODE_SDC)
  write_sdc $views/che_$mode.sdc
}
