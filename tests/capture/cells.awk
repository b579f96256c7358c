FNR == 1 {
  netlist = (FILENAME ~ /\.v$/)

  if (!netlist) {
    files++
  }
}

# NETLISTS
netlist && /^module / {
  design = $2
  netlist_read[design] = 1
  next
}

netlist && /^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ && $1 !~ /^(module|input|output|inout|wire|assign)$/ {
  instance = $2
  sub(/^\\/, "", instance)
  type_of[design, instance] = $1

  if ($1 ~ /^ICG/) {
    gates[design, ++gate_count[design]] = instance
  } else if ($1 !~ /_ASAP7_75t_/ && $1 != "pfp_tile") {
    macros[design, ++macro_count[design]] = instance
    macro_type[design, instance] = $1
  }

  next
}

netlist {
  next
}

# CHAIN DESCRIPTIONS
/^#/ || /^nonscan / || NF == 0 {
  next
}

/^design / {
  described[files] = $2
  next
}

/^chain / {
  chain = $2
  count[files]++
  order[files, count[files]] = chain
  clocks[files, chain] = $10
  cells[files, chain] = 0
  next
}

$1 == "flop" || $1 == "tile" {
  k = ++cells[files, chain]
  kind[files, chain, k] = $1
  input[files, chain, k] = $2
  name[files, chain, k] = $3
  segment[files, chain, k] = $5
  next
}

{
  printf "unreadable line %d of %s: %s\n", FNR, FILENAME, $0 > "/dev/stderr"
  failed = 1
  exit 1
}

function phase(clock) {
  if (match(clock, /[0-9]+$/)) {
    return substr(clock, RSTART) + 0
  }

  return 0
}

# The simulation netlists give instances | for . and # for /.
function simulation_name(name) {
  gsub(/\./, "|", name)
  gsub(/\//, "#", name)
  return name
}

function fail(message) {
  print message > "/dev/stderr"
  failed = 1
  exit 1
}

function add_cell(design, scope, label, cell, chain_index, position, value, clock_phase,    type, path) {
  type = type_of[design, simulation_name(cell)]
  path = scope ".\\" simulation_name(cell) " "

  if (type == "") {
    fail("flop " cell " is not in the netlist of " design)
  }

  if (length(label) > widest) {
    widest = length(label)
  }

  printf "        cell_chain[%d] = %d; cell_position[%d] = %d; cell_inversion[%d] = %d; cell_phase[%d] = %d; cell_name[%d] = \"%s\";\n", \
    total, chain_index, total, position, total, value, total, clock_phase, total, label > describe

  # An SDFH flop takes SI while SE is high, a plain head flop takes D.
  if (type ~ /^SDF/) {
    printf "        next_state[%d] = ~(%s.SE ? %s.SI : %s.D); scan_enable[%d] = %s.SE;\n", total, path, path, path, total, path > inputs
  } else if (type ~ /^DFFHQN/) {
    printf "        next_state[%d] = ~%s.D; scan_enable[%d] = 1'b0;\n", total, path, total > inputs
  } else {
    fail("flop " cell " is a " type ", which the bench does not model")
  }

  printf "        state[%d] = %s.QN;\n", total, path > states
  printf "        clock[%d] = %s.CLK;\n", total, path > clocks_file
  total++
}

function add_gates(design, scope, prefix,    g, path, label) {
  for (g = 1; g <= gate_count[design]; g++) {
    path = scope ".\\" gates[design, g] " "
    label = prefix gates[design, g]
    printf "        gate_name[%d] = \"%s\";\n", gate_total, label > gate_names
    printf "        gate_enable[%d] = %s.ENA | %s.SE; gate_clock[%d] = %s.CLK; gate_output[%d] = %s.GCLK;\n", \
      gate_total, path, path, gate_total, path, gate_total, path > gate_samples

    if (length(label) > widest) {
      widest = length(label)
    }

    gate_total++
  }
}

function task_start(file, title) {
  print "    task " title ";" > file
  print "      begin" > file
}

function task_end(file) {
  print "      end" > file
  print "    endtask" > file
  print "" > file
}

END {
  if (failed) {
    exit 1
  }

  level = files
  tile_design = described[1]
  design = described[level]

  if (count[level] == 0) {
    fail("no chains in the description of " design)
  }

  if (!netlist_read[design] || !netlist_read[tile_design]) {
    fail("the netlists of " tile_design " and " design " are both needed")
  }

  describe = tasks ".describe"
  inputs = tasks ".inputs"
  states = tasks ".states"
  clocks_file = tasks ".clocks"
  gate_names = tasks ".gate_names"
  gate_samples = tasks ".gate_samples"
  macro_fill = tasks ".macros"

  task_start(describe, "describe_cells")
  task_start(inputs, "sample_inputs")
  task_start(states, "sample_state")
  task_start(clocks_file, "sample_clocks")
  task_start(gate_names, "describe_gates")
  task_start(gate_samples, "sample_gates")
  task_start(macro_fill, "fill_macros")

  # FLOPS
  # In chain order from scan_in, with the phase of the chain's clock. A
  # chain on two clocks has no single phase to capture on.
  for (c = 1; c <= count[level]; c++) {
    chain = order[level, c]
    position = 0

    if (clocks[level, chain] ~ /,/) {
      fail("chain " chain " runs on " clocks[level, chain] ", more than one phase")
    }

    chain_phase = phase(clocks[level, chain])

    for (k = 1; k <= cells[level, chain]; k++) {
      if (kind[level, chain, k] == "flop") {
        add_cell(design, "dut", name[level, chain, k], name[level, chain, k], c - 1, position++, input[level, chain, k], chain_phase)
        continue
      }

      instance = name[level, chain, k]
      inner = segment[level, chain, k]
      tiles[instance] = 1

      if (level == 1 || !((1, inner) in cells)) {
        fail("tile chain " inner " is not in the tile description")
      }

      for (j = 1; j <= cells[1, inner]; j++) {
        value = (input[level, chain, k] + input[1, inner, j]) % 2
        add_cell(tile_design, "dut." instance, instance "/" name[1, inner, j], name[1, inner, j], c - 1, position++, value, chain_phase)
      }
    }
  }

  # CLOCK GATES
  add_gates(design, "dut", "")

  if (level > 1) {
    for (instance in tiles) {
      add_gates(tile_design, "dut." instance, instance "/")
    }
  }

  # MACROS
  # Random words in every row and at the read port, since an unknown enable
  # during the first load fills the models with X.
  for (m = 1; m <= macro_count[design]; m++) {
    instance = macros[design, m]
    path = "dut.\\" instance " "
    type = macro_type[design, instance]

    if (type == "fakeram_256x128") {
      words = 256
      port = "rd_out"
      random = "{$random(seed), $random(seed), $random(seed), $random(seed)}"
    } else if (type == "fakeregfile_64x64") {
      words = 64
      port = "rdata_out"
      random = "{$random(seed), $random(seed)}"
    } else {
      fail("macro " instance " is a " type ", which the bench does not fill")
    }

    printf "        for (word = 0; word < %d; word = word + 1) %s.memory[word] = %s;\n", words, path, random > macro_fill
    printf "        %s.%s = %s;\n", path, port, random > macro_fill
  }

  task_end(describe)
  task_end(inputs)
  task_end(states)
  task_end(clocks_file)
  task_end(gate_names)
  task_end(gate_samples)
  task_end(macro_fill)

  print "  // Generated by tests/capture/cells.awk from the chain descriptions and netlists." > sizes
  printf "  localparam CAPTURE_CELLS = %d;\n", total > sizes
  printf "  localparam GATES = %d;\n", gate_total > sizes
  printf "  localparam NAME_WIDTH = %d;\n", widest > sizes
}
