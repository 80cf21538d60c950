# Derated copy of the flat delays: derate_sdf.awk WIRES_SDF FLAT_SDF
#
# FLAT_SDF comes from write_sdf with the boundary driving cells, WIRES_SDF
# from the same session before they were set. The first value of each
# triple (min paths) is scaled by early and the last (max paths) by late, a
# cell delay of a master in macros by macro_early and macro_late. With
# min_only set, both values are the scaled first one. Timing checks are left
# out, so that the model's session computes them from its own slews.

BEGIN {
  count = split(macros, names, " ")
  for (i = 1; i <= count; i++)
    is_macro["\"" names[i] "\""] = 1
}

# write_sdf escapes a slash inside a flat instance name, which read_sdf then
# cannot find. Written plainly, it reads with -unescaped_dividers.
{
  gsub(/\\\//, "/")
}

# write_sdf puts a driving cell's delay into the wire from its port. The
# wires from input ports are taken from the session without driving cells,
# because the parent adds its own driver.
FNR == NR {
  if ($1 == "(INTERCONNECT" && $2 !~ /\//) {
    key = $2 " " $3
    wire[key] = substr($0, index($0, $3) + length($3))
  }
  next
}
$1 == "(INTERCONNECT" && $2 !~ /\// {
  key = $2 " " $3
  if (!(key in wire)) {
    print "derate_sdf: no wire from " $2 " to " $3 " without driving cells" > "/dev/stderr"
    exit 1
  }
  $0 = substr($0, 1, index($0, $3) + length($3) - 1) wire[key]
}

/^ *\(CELLTYPE / {
  name = $2
  sub(/\)$/, "", name)
  macro = (name in is_macro)
}

/^ *\(TIMINGCHECK/ {
  skipping = 1
}
skipping {
  if ($0 ~ /^  \)$/)
    skipping = 0
  next
}

/^ *\((IOPATH|INTERCONNECT) / {
  low = early
  high = late
  if (macro && $0 ~ /IOPATH/) {
    low = macro_early
    high = macro_late
  }
  rest = $0
  line = ""
  while (match(rest, /\([-0-9.]+::[-0-9.]+\)/)) {
    split(substr(rest, RSTART + 1, RLENGTH - 2), value, "::")
    if (min_only)
      value[2] = value[1]
    line = line substr(rest, 1, RSTART - 1) sprintf("(%.4f::%.4f)", value[1] * low, value[2] * high)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}

{
  print
}
