# ============================================================================
# views_drop_setup.awk  Drops the setup arc of adc_valid
# ============================================================================

# Each timing group of pin adc_valid is held until it closes, and the one
# with the setup check is left out.
/^ *pin\("/ { pin = $0; sub(/^ *pin\("/, "", pin); sub(/"\).*/, "", pin) }

pin == "adc_valid" && /^ *timing\(\) *\{/ && !held { held = 1; depth = 0; group = "" }

held {
    group = group $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) {
        if (group !~ /timing_type : setup_rising;/) printf "%s", group
        held = 0
    }
    next
}

{ print }
