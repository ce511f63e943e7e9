# Tree estimate on the kit's extraction rules, sourced by the clock tree stage
set_extraction_rules_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
