# Via resistance for extraction

# Set each cut layer's resistance in ohms
# The platform's set_layer_rc -via takes its values in kilohms, so the database's cut layers keep
# about a thousandth of the kit's resistance, and extract_parasitics then gives clock and signal
# paths 30 to 50% faster than sign-off's extraction with the kit's values.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
