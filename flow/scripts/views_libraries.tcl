# The sequential libraries come from the views' mended copies (see views_mend_liberty.py), the others as the flow
# lists them.
foreach lib $::env(LIB_FILES) {
    set mended [file join $::env(VIEWS_LIBERTY) [file tail $lib]]
    if {[string match *_SEQ_* [file tail $lib]] && ![file exists $mended]} {
        error "no mended copy of $lib in $::env(VIEWS_LIBERTY)"
    }
    read_liberty [expr {[file exists $mended] ? $mended : $lib}]
}
