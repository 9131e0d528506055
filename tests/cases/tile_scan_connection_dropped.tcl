# Scan connection dropped

read_db $::env(INPUT)
set block [ord::get_db_block]

# Cut the scan input of the hundredth flop fed straight from another flop
set count 0
foreach inst [$block getInsts] {
    set input [$inst findITerm SI]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set fed 0
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
            set fed 1
        }
    }
    if {$fed && [incr count] == 100} {
        puts "case: scan input of [$inst getName] cut"
        $input disconnect
        break
    }
}
write_db $::env(OUTPUT)
