# chain 5 described one flop shorter than built
$1 == "chain" && $2 == 5 {
    $6 = $6 - 1
    inside = 1
    print
    next
}
inside && NF == 0 {
    inside = 0
    held = ""
}
inside {
    if (held != "")
        print held
    held = $0
    next
}
{ print }
