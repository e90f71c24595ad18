# chain 9 with flops 100 and 101 in each other's place
$0 == "chain 9" {
    inside = 1
    position = 0
}
inside && $1 == "flop" {
    position++
    if (position == 101) {
        held = $0
        next
    }
    print
    if (position == 102)
        print held
    next
}
$0 == "end" {
    inside = 0
}
{ print }
