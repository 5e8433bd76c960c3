# Copy of rtl/cca_axi_regs.sv whose reset no longer clears s_axi_bvalid
lassign $argv input output
set text [read [open $input]]

set clear "      s_axi_bvalid <= 1'b0;\n"
set at [string first $clear $text [string first "if (!cfg_rst_n)" $text]]
set text [string replace $text $at [expr {$at + [string length $clear] - 1}] ""]

set file [open $output w]
puts -nonewline $file $text
close $file
puts "reset of s_axi_bvalid removed"
