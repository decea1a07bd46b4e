        .equ PKT_STATUS,  0x00
        .equ FIELD_VALID, 0x04
        .equ META_LO,     0x08
        .equ META_HI,     0x0c
        .equ CYCLE,       0x14
        .equ RES0,        0x20
        .equ RES1,        0x24
        .equ RES2,        0x28
        .equ RES3,        0x2c
        .equ RES4,        0x30
        .equ RES7,        0x3c
        .equ OMETA_LO,    0x40
        .equ OMETA_HI,    0x44
        .equ FT_CMD,      0x80
        .equ FT_STATUS,   0x84
        .equ FT_WDATA0,   0x90
        .equ FT_WDATA1,   0x94
        .equ FT_WDATA2,   0x98
        .equ FT_WDATA3,   0x9c
        .equ FT_RDATA0,   0xa0
        .equ FT_RDATA1,   0xa4
        .equ FT_RDATA2,   0xa8
        .equ FT_RDATA3,   0xac

        .equ NAT_POOL,    0xc6336       # 198.51.96.0

        .text
        .globl _start
_start:
        lui     x1, 1                   # MMIO base, also the LREAD op
        lw      x4, FIELD_VALID(x1)
        sw      x4, OMETA_LO(x1)
        bgez    x4, no_flow             # x31 holds the destination port

        # flow tag and index from the 5-tuple
        xor     x6, x24, x25
        slli    x7, x28, 16
        or      x7, x7, x31
        xor     x7, x7, x23
        xor     x8, x6, x7
        andi    x7, x8, 0x7ff

        # results for the edit program
        sw      x4, RES1(x1)
        slli    x6, x22, 2
        sw      x6, RES2(x1)
        lui     x6, 3
        add     x11, x7, x6             # NAT port, also the UWRITE command
        sw      x11, RES4(x1)

        # new entry in case of a miss
        sw      x8, FT_WDATA0(x1)
        ori     x6, x30, 0x100
        sw      x6, FT_WDATA2(x1)
        sw      x11, FT_WDATA3(x1)

        # locked read; the hold budget runs from here to the UWRITE
        add     x5, x7, x1
        sw      x5, FT_CMD(x1)
wait_entry:
        lw      x6, FT_STATUS(x1)
        andi    x6, x6, 2
        beqz    x6, wait_entry
        lw      x6, FT_RDATA0(x1)
        lw      x3, FT_RDATA1(x1)
        lw      x5, FT_RDATA2(x1)
        bne     x6, x8, miss
        addi    x5, x5, 0x100
        or      x5, x5, x30
        sw      x5, FT_WDATA2(x1)
update:
        sw      x3, FT_WDATA1(x1)
        sw      x11, FT_CMD(x1)
        sw      x3, RES3(x1)
        ecall
miss:
        lui     x3, NAT_POOL
        j       update

no_flow:
        lw      x2, META_HI(x1)
        srli    x3, x2, 28
        bnez    x3, special
        ecall

# TEST MODES
special:
        li      x5, 9
        beq     x3, x5, isa_mix
        li      x5, 10
        bgeu    x3, x5, slow_hold

        # results that must never reach the header
        lui     x5, 0x10000
        sw      x5, RES1(x1)
        li      x5, 20
        sw      x5, RES2(x1)
        li      x5, 0xdeadbeef
        sw      x5, RES3(x1)
        sw      x5, RES4(x1)
        li      x5, -1
        sw      x5, OMETA_LO(x1)
        sw      x5, OMETA_HI(x1)

        li      x5, 3
        beq     x3, x5, hold_lock
        j       other_modes
hang:
        j       hang

        # take entry META_LO[10:0] and keep it to the deadline
hold_lock:
        lw      x6, META_LO(x1)
        andi    x6, x6, 0x7ff
        add     x6, x6, x1
        sw      x6, FT_CMD(x1)
        j       hang

# The lock holder's core needs the image only up to here.
other_modes:
        li      x5, 2
        beq     x3, x5, illegal
        li      x5, 4
        beq     x3, x5, late_lock
        li      x5, 5
        beq     x3, x5, bad_access
        li      x5, 6
        beq     x3, x5, zero_word
        li      x5, 7
        beq     x3, x5, edit_loop
        li      x5, 8
        beq     x3, x5, ft_ops
        j       hang

illegal:
        ebreak

zero_word:
        .word   0

bad_access:
        lui     x6, 2
        lw      x6, 0(x6)
        j       hang

edit_loop:
        li      x5, 1
        sw      x5, RES7(x1)
        ecall

        # ask for entry META_LO[10:0] once CYCLE reaches META_LO[31:16]
late_lock:
        lw      x6, META_LO(x1)
        srli    x7, x6, 16
        andi    x6, x6, 0x7ff
        add     x6, x6, x1
late_wait:
        lw      x8, CYCLE(x1)
        bltu    x8, x7, late_wait
        sw      x6, FT_CMD(x1)
late_poll:
        lw      x8, FT_STATUS(x1)
        andi    x8, x8, 2
        beqz    x8, late_poll
        sw      x8, OMETA_LO(x1)
        ecall

        # READ, a command while busy, WRITE, a refused second lock, UNLOCK
ft_ops:
        lw      x6, META_LO(x1)
        andi    x6, x6, 0x7ff
        sw      x6, FT_CMD(x1)
        sw      x6, FT_CMD(x1)
ft_read:
        lw      x7, FT_STATUS(x1)
        andi    x8, x7, 2
        beqz    x8, ft_read
        lw      x9, FT_RDATA0(x1)
        sw      x9, FT_WDATA0(x1)
        lw      x9, FT_RDATA1(x1)
        sw      x9, FT_WDATA1(x1)
        lw      x9, FT_RDATA3(x1)
        sw      x9, FT_WDATA3(x1)
        lw      x9, FT_RDATA2(x1)
        addi    x9, x9, 0x100
        sw      x9, FT_WDATA2(x1)
        lui     x10, 2
        add     x10, x10, x6
        sw      x10, FT_CMD(x1)
ft_write:
        lw      x8, FT_STATUS(x1)
        andi    x8, x8, 2
        beqz    x8, ft_write
        add     x10, x6, x1
        sw      x10, FT_CMD(x1)
ft_lock:
        lw      x8, FT_STATUS(x1)
        andi    x8, x8, 2
        beqz    x8, ft_lock
        xori    x10, x6, 1
        add     x10, x10, x1
        sw      x10, FT_CMD(x1)
ft_refused:
        lw      x11, FT_STATUS(x1)
        andi    x8, x11, 2
        beqz    x8, ft_refused
        lui     x10, 4
        add     x10, x10, x6
        sw      x10, FT_CMD(x1)
ft_unlock:
        lw      x8, FT_STATUS(x1)
        andi    x8, x8, 2
        beqz    x8, ft_unlock
        slli    x11, x11, 4
        or      x7, x7, x11
        sw      x7, OMETA_LO(x1)
        sw      x9, OMETA_HI(x1)
        ecall

        # LREAD of entry META_LO[10:0], held until CYCLE reaches META_LO[31:16],
        # then UWRITE with one more packet (mode 10) or UNLOCK (mode 11)
slow_hold:
        lw      x6, META_LO(x1)
        srli    x7, x6, 16
        andi    x6, x6, 0x7ff
        add     x8, x6, x1
        sw      x8, FT_CMD(x1)
slow_wait:
        lw      x9, FT_STATUS(x1)
        andi    x9, x9, 2
        beqz    x9, slow_wait
        lw      x9, FT_RDATA0(x1)
        sw      x9, FT_WDATA0(x1)
        lw      x9, FT_RDATA1(x1)
        sw      x9, FT_WDATA1(x1)
        lw      x9, FT_RDATA2(x1)
        addi    x9, x9, 0x100
        sw      x9, FT_WDATA2(x1)
        lw      x9, FT_RDATA3(x1)
        sw      x9, FT_WDATA3(x1)
        lui     x9, 2
        add     x8, x8, x9
        li      x5, 11
        bne     x3, x5, slow_loop
        add     x8, x8, x1
slow_loop:
        lw      x9, CYCLE(x1)
        bltu    x9, x7, slow_loop
        sw      x8, FT_CMD(x1)
        ecall

        # instructions the normal program does not use, with results in OMETA
isa_mix:
        sw      x0, RES1(x1)
        auipc   x12, 0
        addi    x12, x12, 12
        jalr    x13, 0(x12)
        li      x14, -5
        slt     x15, x14, x0
        sltu    x16, x14, x0
        slti    x17, x14, -4
        sltiu   x18, x14, 3
        sw      x13, 0x10(x0)
        sb      x14, 0x11(x0)
        sh      x14, 0x12(x0)
        lb      x19, 0x11(x0)
        lbu     x20, 0x11(x0)
        lh      x21, 0x12(x0)
        lhu     x22, 0x12(x0)
        lw      x23, 0x10(x0)
        sra     x24, x14, x15
        srl     x25, x14, x17
        sll     x26, x15, x15
        sub     x27, x20, x19
        jal     x28, isa_end
isa_end:
        add     x29, x15, x16
        add     x29, x29, x17
        add     x29, x29, x18
        xor     x29, x29, x21
        xor     x29, x29, x22
        sw      x29, OMETA_LO(x1)
        xor     x30, x23, x24
        xor     x30, x30, x25
        xor     x30, x30, x26
        xor     x30, x30, x27
        xor     x30, x30, x28
        sw      x30, OMETA_HI(x1)
        ecall
