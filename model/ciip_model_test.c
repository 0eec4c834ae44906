/* CIIP reference model self-test */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "ciip_model.h"

static int passed;
static int failed;

static void check(const char *name, int got, int expected)
{
    if (got == expected) {
        passed++;
        return;
    }
    failed++;
    printf("FAIL %s: got %d, expected %d\n", name, got, expected);
}

static void fill(int *line, int first, int last, int value)
{
    int k;

    for (k = first; k <= last; k++)
        line[k] = value;
}

/* Set every line and template sample of a CU to one value */
static void flat_cu(ciip_cu *cu, int width, int height, int value)
{
    int b;
    int s;

    memset(cu, 0, sizeof(*cu));
    cu->width = width;
    cu->height = height;
    cu->mode_count = 1;
    cu->fuse_enable = 1;
    fill(cu->above, 0, CIIP_LINE_CAPACITY - 1, value);
    fill(cu->left, 0, CIIP_LINE_CAPACITY - 1, value);
    fill(cu->template_above, 0, CIIP_LINE_CAPACITY - 1, value);
    fill(cu->template_left, 0, CIIP_LINE_CAPACITY - 1, value);
    fill(cu->chroma_above[0], 0, CIIP_CHROMA_LINE_CAPACITY - 1, value);
    fill(cu->chroma_above[1], 0, CIIP_CHROMA_LINE_CAPACITY - 1, value);
    fill(cu->chroma_left[0], 0, CIIP_CHROMA_LINE_CAPACITY - 1, value);
    fill(cu->chroma_left[1], 0, CIIP_CHROMA_LINE_CAPACITY - 1, value);
    for (b = 0; b < CIIP_MAX_BLOCKS; b++) {
        for (s = 0; s < CIIP_BLOCK_SAMPLES; s++) {
            cu->recon_template[b][s] = value;
            cu->inter_template[b][s] = value;
        }
    }
}

static void test_tables(void)
{
    int row;
    int mode;

    printf("checking tables\n");
    for (row = 0; row < 32; row++) {
        const int *tap = ciip_filter_table[row];

        check("filter row sums to 64", tap[0] + tap[1] + tap[2] + tap[3], 64);
    }
    for (mode = 2; mode <= CIIP_MODE_LAST; mode++) {
        int magnitude = abs(ciip_angle_table[mode]);

        if (magnitude > 0)
            check("inverse angle", ciip_inverse_angle_table[magnitude],
                  (16384 + magnitude / 2) / magnitude);
    }
    check("angle of mode 2", ciip_angle_table[2], 32);
    check("angle of mode 18", ciip_angle_table[18], 0);
    check("angle of mode 34", ciip_angle_table[34], -32);
    check("angle of mode 50", ciip_angle_table[50], 0);
    check("angle of mode 66", ciip_angle_table[66], 32);
    check("mode code 66", ciip_mode_from_code(66), 66);
    check("mode code 67", ciip_mode_from_code(67), CIIP_MODE_PLANAR);
    check("mode code 127", ciip_mode_from_code(127), CIIP_MODE_PLANAR);
}

/* A flat neighborhood predicts its own value in every mode and block kind */
static void test_flat(void)
{
    static ciip_cu cu;
    int sizes[3][2] = { { 8, 8 }, { 16, 8 }, { 8, 64 } };
    int n;
    int mode;

    printf("checking flat blocks in every mode\n");
    for (n = 0; n < 3; n++) {
        ciip_block luma;
        ciip_block chroma;
        int blocks[CIIP_MAX_BLOCKS][CIIP_BLOCK_SAMPLES];
        int count = ciip_template_block_count(sizes[n][0], sizes[n][1]);

        flat_cu(&cu, sizes[n][0], sizes[n][1], 700);
        ciip_luma_block(&cu, &luma);
        ciip_chroma_block(&cu, 1, &chroma);
        for (mode = 0; mode <= CIIP_MODE_LAST; mode++) {
            int all = 1;
            int x;
            int y;
            int b;
            int s;

            for (y = 0; y < cu.height; y++)
                for (x = 0; x < cu.width; x++)
                    all &= ciip_predict_sample(&luma, mode, x, y) == 700;
            ciip_predict_template(&cu, mode, blocks);
            for (b = 0; b < count; b++)
                for (s = 0; s < CIIP_BLOCK_SAMPLES; s++)
                    all &= blocks[b][s] == 700;
            check("flat luma and template", all, 1);
        }
        check("flat chroma planar", ciip_planar_sample(&chroma, cu.width / 2 - 1, 0), 700);
    }
}

/* Modes 50, 18, 34, 66 and 2 copy reference samples */
static void test_copies(void)
{
    static ciip_cu cu;
    ciip_block block;
    int k;
    int x;
    int y;
    int ok50 = 1;
    int ok18 = 1;
    int ok34 = 1;
    int ok66 = 1;
    int ok2 = 1;

    printf("checking modes 50, 18, 34, 66 and 2 on 8x8\n");
    flat_cu(&cu, 8, 8, 0);
    for (k = 0; k <= 16; k++) {
        cu.above[k] = 100 + 7 * k;
        cu.left[k] = 600 + 11 * k;
    }
    cu.above[0] = 111;
    cu.left[0] = 999;
    ciip_luma_block(&cu, &block);
    for (y = 0; y < 8; y++) {
        for (x = 0; x < 8; x++) {
            int diagonal = x >= y ? cu.above[x - y] : cu.left[y - x];
            int far = x + y + 2 > 16 ? 16 : x + y + 2;

            ok50 &= ciip_predict_sample(&block, 50, x, y) == cu.above[x + 1];
            ok18 &= ciip_predict_sample(&block, 18, x, y) == cu.left[y + 1];
            ok34 &= ciip_predict_sample(&block, 34, x, y) == diagonal;
            ok66 &= ciip_predict_sample(&block, 66, x, y) == cu.above[far];
            ok2 &= ciip_predict_sample(&block, 2, x, y) == cu.left[far];
        }
    }
    check("mode 50 copies the above line", ok50, 1);
    check("mode 18 copies the left line", ok18, 1);
    check("mode 34 reads the diagonal", ok34, 1);
    check("mode 34 takes the above corner", ciip_predict_sample(&block, 34, 0, 0), 111);
    check("mode 66 reads to the line end", ok66, 1);
    check("mode 2 reads to the line end", ok2, 1);

    printf("checking mode 66 on 8x64 up to index 72\n");
    flat_cu(&cu, 8, 64, 0);
    for (k = 0; k <= 72; k++)
        cu.above[k] = k * 13;
    ciip_luma_block(&cu, &block);
    check("mode 66 on 8x64 at (7, 63)", ciip_predict_sample(&block, 66, 7, 63), 72 * 13);
    check("mode 66 on 8x64 at (0, 0)", ciip_predict_sample(&block, 66, 0, 0), 2 * 13);
}

/* Negative angles read the projected side line, clamped at its end */
static void test_negative_angles(void)
{
    static ciip_cu cu;
    ciip_block block;
    int k;

    printf("checking projected side references of modes 49 and 33\n");
    flat_cu(&cu, 8, 8, 0);
    cu.above[0] = 100;
    cu.above[1] = 200;
    cu.above[2] = 300;
    cu.left[16] = 1000;
    ciip_luma_block(&cu, &block);
    check("mode 49 ref[-1] is L[16]", ciip_reference(&block, 49, -1), 1000);
    check("mode 49 at (0, 7)", ciip_predict_sample(&block, 49, 0, 7), 144);
    check("mode 49 at (0, 0)", ciip_predict_sample(&block, 49, 0, 0), 195);

    flat_cu(&cu, 8, 8, 0);
    cu.above[0] = 5;
    for (k = 1; k <= 16; k++)
        cu.above[k] = 10 * k;
    cu.left[0] = 400;
    cu.left[1] = 500;
    cu.left[2] = 600;
    ciip_luma_block(&cu, &block);
    check("mode 33 ref[-8] is A[9]", ciip_reference(&block, 33, -8), 90);
    check("mode 33 at (0, 0)", ciip_predict_sample(&block, 33, 0, 0), 420);
    check("mode 33 at (7, 0)", ciip_predict_sample(&block, 33, 7, 0), 73);

    printf("checking clipping\n");
    flat_cu(&cu, 8, 8, 0);
    cu.above[0] = 1023;
    ciip_luma_block(&cu, &block);
    check("mode 51 clips at 0", ciip_predict_sample(&block, 51, 0, 0), 0);
    flat_cu(&cu, 8, 8, 0);
    cu.above[1] = 1023;
    cu.above[2] = 1023;
    ciip_luma_block(&cu, &block);
    check("mode 59 clips at 1023", ciip_predict_sample(&block, 59, 0, 0), 1023);
}

static void test_planar(void)
{
    static ciip_cu cu;
    ciip_block block;

    printf("checking planar on 8x8, 16x8 and the template\n");
    flat_cu(&cu, 8, 8, 0);
    fill(cu.above, 1, 8, 100);
    fill(cu.left, 1, 8, 200);
    cu.above[9] = 300;
    cu.left[9] = 400;
    fill(cu.above, 10, 16, 900);
    fill(cu.left, 10, 16, 900);
    ciip_luma_block(&cu, &block);
    check("planar 8x8 at (0, 0)", ciip_predict_sample(&block, 0, 0, 0), 175);
    check("planar 8x8 at (7, 7)", ciip_predict_sample(&block, 0, 7, 7), 350);
    check("planar 8x8 at (3, 4)", ciip_predict_sample(&block, 0, 3, 4), 269);

    flat_cu(&cu, 16, 8, 0);
    fill(cu.above, 1, 16, 100);
    fill(cu.left, 1, 8, 200);
    cu.above[17] = 300;
    cu.left[9] = 400;
    ciip_luma_block(&cu, &block);
    check("planar 16x8 at (0, 0)", ciip_predict_sample(&block, 0, 0, 0), 172);

    flat_cu(&cu, 8, 8, 900);
    fill(cu.template_above, 1, 16, 100);
    fill(cu.template_left, 1, 16, 200);
    cu.template_above[17] = 300;
    cu.template_left[17] = 500;
    ciip_template_block(&cu, &block);
    check("template planar at (2, 0)", ciip_predict_sample(&block, 0, 2, 0), 172);
    check("template planar at (0, 5)", ciip_predict_sample(&block, 0, 0, 5), 228);

    flat_cu(&cu, 64, 8, 0);
    cu.template_above[76] = 1000;
    ciip_template_block(&cu, &block);
    check("template planar 64x8 top-right at line end", ciip_predict_sample(&block, 0, 2, 0), 12);
}

static void test_dc(void)
{
    static ciip_cu cu;
    ciip_block block;
    int k;

    printf("checking DC on square and non-square blocks\n");
    flat_cu(&cu, 16, 8, 1000);
    for (k = 1; k <= 16; k++)
        cu.above[k] = 10 * k;
    ciip_luma_block(&cu, &block);
    check("DC 16x8 uses the above line", ciip_dc_value(&block), 85);

    flat_cu(&cu, 8, 16, 1000);
    for (k = 1; k <= 16; k++)
        cu.left[k] = 10 * k;
    ciip_luma_block(&cu, &block);
    check("DC 8x16 uses the left line", ciip_dc_value(&block), 85);

    flat_cu(&cu, 8, 8, 1000);
    fill(cu.above, 1, 8, 100);
    fill(cu.left, 1, 8, 300);
    ciip_luma_block(&cu, &block);
    check("DC 8x8", ciip_predict_sample(&block, 1, 5, 6), 200);

    flat_cu(&cu, 64, 8, 1000);
    fill(cu.above, 1, 64, 7);
    ciip_luma_block(&cu, &block);
    check("DC 64x8", ciip_dc_value(&block), 7);

    flat_cu(&cu, 8, 8, 1000);
    fill(cu.template_above, 1, 8, 100);
    fill(cu.template_left, 1, 8, 300);
    ciip_template_block(&cu, &block);
    check("template DC sums W and H samples", ciip_predict_sample(&block, 1, 0, 9), 200);
}

static void test_satd(void)
{
    int predicted[CIIP_BLOCK_SAMPLES];
    int reconstructed[CIIP_BLOCK_SAMPLES];
    int s;

    printf("checking SATD\n");
    for (s = 0; s < 16; s++) {
        predicted[s] = 500;
        reconstructed[s] = 500;
    }
    check("SATD of zero", ciip_satd(predicted, reconstructed), 0);
    predicted[0] = 505;
    check("SATD of one sample of 5", ciip_satd(predicted, reconstructed), 20);
    predicted[0] = 502;
    predicted[1] = 501;
    check("SATD of 2 and 1", ciip_satd(predicted, reconstructed), 8);
    for (s = 0; s < 16; s++)
        predicted[s] = 497;
    check("SATD of constant -3", ciip_satd(predicted, reconstructed), 12);
    for (s = 0; s < 16; s++)
        predicted[s] = s < 8 ? 501 : 499;
    check("SATD of opposite rows", ciip_satd(predicted, reconstructed), 4);

    /* Difference (-1)^(r*c0 + c1*c2) * 1023 spreads evenly over all coefficients */
    for (s = 0; s < 16; s++) {
        int r = s / 8;
        int c = s % 8;
        int sign = ((r & c) ^ ((c >> 1) & (c >> 2))) & 1;

        predicted[s] = sign ? 0 : 1023;
        reconstructed[s] = 1023 - predicted[s];
    }
    check("SATD maximum", ciip_satd(predicted, reconstructed), 16368);
}

static void test_template_geometry(void)
{
    int u;
    int v;

    printf("checking template blocks\n");
    check("blocks of 8x8", ciip_template_block_count(8, 8), 2);
    check("blocks of 64x64", ciip_template_block_count(64, 64), 16);
    ciip_template_position(16, 1, 9, &u, &v);
    check("above block 1 sample 9 u", u, 11);
    check("above block 1 sample 9 v", v, 1);
    ciip_template_position(16, 2, 8, &u, &v);
    check("left block 0 sample 8 u", u, 1);
    check("left block 0 sample 8 v", v, 2);
    ciip_template_position(16, 3, 15, &u, &v);
    check("left block 1 sample 15 u", u, 1);
    check("left block 1 sample 15 v", v, 17);
}

static void test_best_two(void)
{
    ciip_decision decision;

    printf("checking best two and fusion\n");
    memset(&decision, 0, sizeof(decision));
    decision.mode_count = 4;
    decision.mode[0] = 10;
    decision.mode[1] = 20;
    decision.mode[2] = 30;
    decision.mode[3] = 40;
    decision.cost[0] = 50;
    decision.cost[1] = 30;
    decision.cost[2] = 30;
    decision.cost[3] = 40;
    ciip_best_two(&decision);
    check("tie keeps the earlier m1", decision.m1, 20);
    check("tie gives the later m2", decision.m2, 30);
    check("c2 on a tie", decision.c2, 30);
    check("valid2 with four modes", decision.valid2, 1);

    decision.mode_count = 1;
    decision.cost[0] = 200000;
    ciip_best_two(&decision);
    ciip_fuse(&decision, 1);
    check("one mode leaves valid2 clear", decision.valid2, 0);
    check("one mode never fuses", decision.fused, 0);
    check("one mode cost", decision.cost_intra, 200000);

    decision.mode_count = 2;
    decision.cost[0] = 100;
    decision.cost[1] = 150;
    ciip_best_two(&decision);
    ciip_fuse(&decision, 1);
    check("fusion of 100 and 150", decision.fused, 1);
    check("w1 of 100 and 150", decision.w1, 38);
    check("intra cost of 100 and 150", decision.cost_intra, 120);
    ciip_fuse(&decision, 0);
    check("FUSE_EN 0", decision.fused, 0);

    decision.cost[1] = 199;
    ciip_best_two(&decision);
    ciip_fuse(&decision, 1);
    check("fusion at c2 = 2 * c1 - 1", decision.fused, 1);
    check("w1 at c2 = 2 * c1 - 1", decision.w1, 43);
    check("intra cost at c2 = 2 * c1 - 1", decision.cost_intra, 132);

    decision.cost[1] = 200;
    ciip_best_two(&decision);
    ciip_fuse(&decision, 1);
    check("no fusion at c2 = 2 * c1", decision.fused, 0);
    check("intra cost at c2 = 2 * c1", decision.cost_intra, 100);

    decision.cost[0] = 100;
    decision.cost[1] = 100;
    ciip_best_two(&decision);
    ciip_fuse(&decision, 1);
    check("w1 of equal costs", decision.w1, 32);

    decision.cost[0] = 0;
    decision.cost[1] = 0;
    ciip_best_two(&decision);
    ciip_fuse(&decision, 1);
    check("no fusion of zero costs", decision.fused, 0);
}

static void test_blend_weight(void)
{
    /* cost_intra, cost_inter, w: one below, on and one above each threshold */
    static const int cases[18][3] = {
        { 9, 2, 1 }, { 13, 3, 2 }, { 4, 1, 2 },
        { 9, 4, 2 }, { 11, 5, 3 }, { 2, 1, 3 },
        { 4, 3, 3 }, { 9, 7, 4 }, { 5, 4, 4 },
        { 4, 5, 4 }, { 7, 9, 5 }, { 3, 4, 5 },
        { 1, 2, 5 }, { 5, 11, 6 }, { 4, 9, 6 },
        { 1, 4, 6 }, { 3, 13, 7 }, { 2, 9, 7 }
    };
    int n;

    printf("checking blend weight thresholds\n");
    for (n = 0; n < 18; n++)
        check("blend weight", ciip_blend_weight(cases[n][0], cases[n][1], 0), cases[n][2]);
    check("S = 0 gives 4", ciip_blend_weight(0, 0, 0), 4);
    check("perfect intra gives 7", ciip_blend_weight(0, 10, 0), 7);
    check("perfect inter gives 1", ciip_blend_weight(10, 0, 0), 1);
    check("W_FORCE 3", ciip_blend_weight(13, 3, 3), 3);
    check("W_FORCE 7 with S = 0", ciip_blend_weight(0, 0, 7), 7);
    check("largest costs", ciip_blend_weight(261888, 261888, 0), 4);
}

/* Whole CUs: a flat one, and a fused pair of modes 50 and 18 */
static void test_cu(void)
{
    static ciip_cu cu;
    static ciip_result result;
    int all = 1;
    int k;

    printf("checking whole CUs\n");
    flat_cu(&cu, 8, 8, 600);
    cu.mode_count = 3;
    cu.modes[0] = 5;
    cu.modes[1] = 0;
    cu.modes[2] = 90;
    for (k = 0; k < 64; k++)
        cu.inter_luma[k] = 200;
    for (k = 0; k < 16; k++) {
        cu.inter_chroma[0][k] = 200;
        cu.inter_chroma[1][k] = 200;
    }
    ciip_run(&cu, &result);
    check("flat CU m1", result.decision.m1, 5);
    check("flat CU not fused", result.decision.fused, 0);
    check("flat CU weight", result.decision.weight, 4);
    for (k = 0; k < 64; k++)
        all &= result.luma[k] == 400;
    for (k = 0; k < 16; k++)
        all &= result.chroma[0][k] == 400 && result.chroma[1][k] == 400;
    check("flat CU output", all, 1);

    flat_cu(&cu, 8, 8, 450);
    fill(cu.template_above, 0, CIIP_LINE_CAPACITY - 1, 300);
    fill(cu.template_left, 0, CIIP_LINE_CAPACITY - 1, 700);
    fill(cu.above, 0, CIIP_LINE_CAPACITY - 1, 300);
    fill(cu.left, 0, CIIP_LINE_CAPACITY - 1, 700);
    fill(cu.chroma_above[0], 0, CIIP_CHROMA_LINE_CAPACITY - 1, 500);
    fill(cu.chroma_left[0], 0, CIIP_CHROMA_LINE_CAPACITY - 1, 500);
    for (k = 0; k < 16; k++) {
        cu.inter_template[0][k] = 250;
        cu.inter_template[1][k] = 250;
        cu.inter_chroma[0][k] = 100;
    }
    for (k = 0; k < 64; k++)
        cu.inter_luma[k] = 100;
    cu.mode_count = 2;
    cu.modes[0] = 18;
    cu.modes[1] = 50;
    ciip_run(&cu, &result);
    check("fused CU cost of mode 18", result.decision.cost[0], 2000);
    check("fused CU cost of mode 50", result.decision.cost[1], 1200);
    check("fused CU m1", result.decision.m1, 50);
    check("fused CU m2", result.decision.m2, 18);
    check("fused CU w1", result.decision.w1, 40);
    check("fused CU intra cost", result.decision.cost_intra, 1500);
    check("fused CU inter cost", result.decision.cost_inter, 1600);
    check("fused CU weight", result.decision.weight, 4);
    check("fused CU intra sample", result.intra_luma[63], 450);
    check("fused CU luma sample", result.luma[9], 275);
    check("fused CU Cb sample", result.chroma[0][15], 300);
}

int main(void)
{
    test_tables();
    test_flat();
    test_copies();
    test_negative_angles();
    test_planar();
    test_dc();
    test_satd();
    test_template_geometry();
    test_best_two();
    test_blend_weight();
    test_cu();
    printf("%d passed, %d failed\n", passed, failed);
    return failed != 0;
}
